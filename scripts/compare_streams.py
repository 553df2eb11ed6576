import argparse
import json
import re
import sys
from pathlib import Path


# A run's folder name, as the sign-off names its logs: test=order,seed=2,period_ns=0.833
def run_name(plusargs):
    return ",".join(argument.lstrip("+") for argument in plusargs.split())


# The bench's own lines, without the simulator's report lines
def bench_lines(path):
    return [line for line in path.read_text(errors="replace").splitlines() if line.strip() and not line.startswith("- ")]


# Problems of one side's run, and whether its streams can be compared at all
def run_problems(folder, name, test):
    status = folder / f"{name}.status"
    log = folder / f"{name}.log"
    if not status.is_file() or not log.is_file():
        return [f"no exit status or log in {folder}"], False
    problems = []
    code = status.read_text().strip()
    if code != "0":
        problems.append(f"exit status {code}" + (" (time-out)" if code == "124" else ""))
    lines = bench_lines(log)
    if not lines or lines[-1] != "BENCH PASS":
        problems.append(f"last bench line is '{lines[-1] if lines else ''}', not BENCH PASS")
    readable = True
    for clock in ("core", "apb"):
        trace = folder / f"{name}.{clock}"
        if not trace.is_file() or not trace.read_text(errors="replace").startswith("cycle "):
            problems.append(f"{clock} stream {trace} is missing or has no header")
            readable = False
    # A stream with no lines is only right for a run that the bench says simulated no cycle.
    if readable:
        cycles = [line for line in lines if re.match(rf"{test}: [0-9]+ cycles, ", line)]
        quiet = len(cycles) == 1 and cycles[0].startswith(f"{test}: 0 cycles, ")
        for clock in ("core", "apb"):
            with open(folder / f"{name}.{clock}") as stream:
                empty = sum(1 for _ in stream) < 2
            if empty and not quiet:
                problems.append(f"{clock} stream is empty but the bench reports '{cycles[0] if cycles else ''}'")
    return problems, readable


# First difference of two streams: (cycle, text), or (count, None) when they are equal
def compare_stream(reference, candidate):
    with open(reference) as first, open(candidate) as second:
        header = first.readline().split()
        if second.readline().split() != header:
            return 0, "the streams have different columns"
        count = 0
        while True:
            left = first.readline()
            right = second.readline()
            if not left and not right:
                return count, None
            if not left or not right:
                longer = "candidate" if not left else "reference"
                return count, f"cycle {count}: only the {longer} goes on"
            if left == right:
                count += 1
                continue
            left_values = left.split()
            right_values = right.split()
            if len(left_values) != len(header) or len(right_values) != len(header):
                return count, f"cycle {count}: a line has not {len(header)} columns"
            ports = [(name, a, b) for name, a, b in zip(header[1:], left_values[1:], right_values[1:]) if a != b]
            if left_values[0] != right_values[0] or not ports:
                return count, f"line {count + 2}: cycle numbers {left_values[0]} and {right_values[0]}"
            name, a, b = ports[0]
            more = f" (and {', '.join(port for port, _, _ in ports[1:])})" if len(ports) > 1 else ""
            return count, f"cycle {left_values[0]} port {name}: reference {a}, candidate {b}{more}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, type=Path)
    parser.add_argument("--candidate", required=True, type=Path)
    parser.add_argument("--design", action="append", required=True, help="TOP=DESIGN DESCRIPTION")
    arguments = parser.parse_args()

    runs = 0
    equal = 0
    different = 0
    failed = 0
    for entry in arguments.design:
        top, description = entry.split("=", 1)
        for plusargs in json.loads(Path(description).read_text())["bench"]["plusargs"]:
            runs += 1
            name = run_name(plusargs)
            test = next((argument[6:] for argument in plusargs.split() if argument.startswith("+test=")), "workload")
            label = f"{top} {name}"
            folders = [arguments.reference / top / "runs", arguments.candidate / top / "runs"]

            # RUNS
            problems = []
            readable = True
            for side, folder in zip(("reference", "candidate"), folders):
                found, side_readable = run_problems(folder, name, test)
                problems += [f"{side}: {problem}" for problem in found]
                readable = readable and side_readable
            for problem in problems:
                print(f"FAIL {label}: {problem}")
            failed += bool(problems)
            if not readable:
                continue

            # STREAMS AND FIGURES
            counts = {}
            differences = []
            for clock in ("core", "apb"):
                count, difference = compare_stream(folders[0] / f"{name}.{clock}", folders[1] / f"{name}.{clock}")
                counts[clock] = count
                if difference:
                    differences.append(f"{clock} stream {difference}")
            figures = [[line for line in bench_lines(folder / f"{name}.log") if line.startswith("FIGURE ")] for folder in folders]
            if figures[0] != figures[1]:
                differences.append(f"figures {figures[0]} against {figures[1]}")
            for difference in differences:
                print(f"DIFFERENT {label}: {difference}")
            different += bool(differences)
            if not problems and not differences:
                equal += 1
                quiet = " (the bench reports 0 cycles)" if counts["core"] == 0 else ""
                print(f"EQUAL {label}: {counts['core']} core cycles, {counts['apb']} APB cycles, "
                      f"{len(figures[0])} figures{quiet}")

    verdict = "EQUAL" if runs > 0 and equal == runs else "DIFFERENT" if different else "FAIL"
    print(f"STREAMS {verdict}: {equal} of {runs} runs equal, {different} different, {failed} failed")
    return 0 if verdict == "EQUAL" else 1


if __name__ == "__main__":
    sys.exit(main())
