#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys


class Failure(Exception):
    pass


# INPUTS
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns", "period_ns")
INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_APPLY = "foreach {objects setter} "
ACCESS_LINE = re.compile(r"^ACCESS (\S+)\.u_access_count (u_sram_[pm]\d+) cycles (\d+) reads (\d+) writes (\d+) "
                         r"retries (\d+) scrubs (\d+) collisions (\d+)$")
SRAM_NAME = re.compile(r"^u_sram_([pm])(\d+)$")
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|clock_|sram_feed|cts)")
SEQUENTIAL_CELL = re.compile(r"^(DFF|SDF|DHL|DLL)")


def read_figures(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    try:
        figures = json.load(open(path))["figures"]
    except (ValueError, KeyError) as error:
        raise Failure(f"{path} cannot be parsed ({error})")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Failure(f"{path} lacks {' '.join(missing)}")
    return figures


def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != INSTANCE_HEADER:
            raise Failure(f"{path} line 1 is not the header {' '.join(INSTANCE_HEADER)}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                watts = [float(value) for value in fields[2:]]
                if not all(math.isfinite(value) for value in watts):
                    raise ValueError
            except ValueError:
                raise Failure(f"{path} line {number} cannot be parsed")
            rows.append((fields[0], fields[1], watts))
    if not rows:
        raise Failure(f"{path} holds no instances")
    return rows


def read_activity(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    # The figures come first, then the loop that applies them, which must follow them.
    activity = {}
    applying = False
    with open(path) as lines:
        for number, line in enumerate(lines, start=1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            if not applying and activity and line.startswith(ACTIVITY_APPLY):
                applying = True
            if applying and line.startswith('set "::so::activity('):
                raise Failure(f"{path} line {number} sets a figure after the loop that applies them")
            if applying:
                continue
            match = ACTIVITY_LINE.match(line)
            try:
                if not match:
                    raise ValueError
                rate = float(match.group(2))
                duty = float(match.group(3))
                if rate < 0 or not 0 <= duty <= 1:
                    raise ValueError
            except ValueError:
                raise Failure(f"{path} line {number} cannot be parsed")
            activity[match.group(1).replace("\\", "")] = (rate, duty)
    if not applying:
        raise Failure(f"{path} lacks the loop that applies the figures")
    return activity


def read_access(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    access = {}
    with open(path) as lines:
        for number, line in enumerate(lines, start=1):
            match = ACCESS_LINE.match(line.rstrip("\n"))
            if not match:
                raise Failure(f"{path} line {number} cannot be parsed")
            way = match.group(1).split(".")[-1]
            counts = [int(value) for value in match.group(3, 4, 5, 6, 7, 8)]
            if (way, match.group(2)) in access:
                raise Failure(f"{path} line {number} repeats {way} {match.group(2)}")
            access[(way, match.group(2))] = dict(zip(("cycles", "reads", "writes", "retries", "scrubs",
                                                      "collisions"), counts))
    if not access:
        raise Failure(f"{path} holds no counts")
    return access


def read_clock_energy(path):
    # Liberty internal energy is in capacitive load unit times voltage unit squared.
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    text = open(path).read()
    voltage = re.search(r'voltage_unit\s*:\s*"1(m?)V"', text)
    load = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(pf|ff)\s*\)", text)
    pin = re.search(r"pin\s*\(\s*clk\s*\)\s*\{(.*?)\n    \}", text, re.S)
    if not (voltage and load and pin):
        raise Failure(f"{path}: clk pin, voltage unit or load unit cannot be parsed")
    unit_pj = (1.0 if load.group(1) == "pf" else 1e-3) * (1e-6 if voltage.group(1) == "m" else 1.0)
    energies = {}
    for edge in ("rise_power", "fall_power"):
        values = re.search(edge + r"\s*\([^)]*\)\s*\{.*?values\s*\(\s*\"([^\"]+)\"", pin.group(1), re.S)
        if not values:
            raise Failure(f"{path}: clk {edge} cannot be parsed")
        numbers = [float(value) for value in values.group(1).split(",")]
        if max(numbers) - min(numbers) > 1e-9:
            raise Failure(f"{path}: clk {edge} depends on the slew ({values.group(1)}), which this report does not model")
        energies[edge] = numbers[0] * unit_pj
    return energies["rise_power"], energies["fall_power"]


# GROUPS
def group_of(instance, cell, blocks):
    leaf = instance.split(".")[-1]
    if cell.startswith("fakeram"):
        return "sram"
    if cell in blocks:
        return "block"
    if cell.startswith("ICG") or CLOCK_NAME.match(leaf):
        return "clock"
    if SEQUENTIAL_CELL.match(cell):
        return "sequential"
    return "combinational"


def close(value, reference):
    return abs(value - reference) <= max(1e-4, 1e-3 * abs(reference))


def power_table(rows, figures, blocks, block_figures, name, failures, floor_mw=0.0):
    # Power per group in mW: internal, switching, leakage, total.
    sums = {}
    srams = {}
    block_rows = {}
    for instance, cell, watts in rows:
        group = group_of(instance, cell, blocks)
        milliwatts = [value * 1e3 for value in watts]
        if group == "sram":
            sram = instance.split(".")[0]
            if not SRAM_NAME.match(sram) or sram in srams:
                failures.append(f"{name} SRAM instance {instance} is not one of u_sram_p<s>, u_sram_m<s>")
                continue
            srams[sram] = milliwatts
        if group == "block":
            source = block_figures[cell]
            milliwatts = [source["internal_power_mw"], source["switching_power_mw"], source["leakage_power_mw"],
                          source["power_mw"]]
            block_rows[instance] = (cell, milliwatts)
        total = sums.setdefault(group, [0.0, 0.0, 0.0, 0.0])
        for index in range(4):
            total[index] += milliwatts[index]

    # CHECKS AGAINST THE LEVEL'S OWN FIGURES
    zero = [0.0, 0.0, 0.0, 0.0]
    own = [sum(sums.get(group, zero)[index] for group in ("sram", "clock", "sequential", "combinational"))
           for index in range(4)]
    checks = [("clock_power_mw", sums.get("clock", zero)[3]),
              ("sequential_power_mw", sums.get("sequential", zero)[3]),
              ("combinational_power_mw", sums.get("combinational", zero)[3]),
              ("macro_power_mw", sums.get("sram", zero)[3] + sums.get("block", zero)[3] + floor_mw),
              ("internal_power_mw", own[0]),
              ("switching_power_mw", own[1]),
              ("leakage_power_mw", own[2]),
              ("power_mw", own[3] + sums.get("block", zero)[3] + floor_mw)]
    for figure, value in checks:
        if not close(value, figures[figure]):
            failures.append(f"{name} {figure} {figures[figure]:.4f} but the instances give {value:.4f}")
    for group, total in sums.items():
        if group != "block" and abs(total[0] + total[1] + total[2] - total[3]) > 1e-6:
            failures.append(f"{name} {group}: internal, switching and leakage do not add to the total")
    return sums, srams, block_rows, checks


def format_row(label, values):
    return f"{label:<28}" + "".join(f"{value:>12.4f}" for value in values)


# REPORT
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--way", required=True)
    parser.add_argument("--repair", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--access", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--activity-way", default="u_way0")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--ir-floor-mw", type=float, default=2.0)
    parser.add_argument("--macro-mw", type=float, default=0.0)
    parser.add_argument("--way-target-mw", type=float)
    parser.add_argument("--block-target-mw", type=float)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    failures = []
    try:
        levels = {"way": arguments.way, "repair": arguments.repair, "top": arguments.top}
        folders = {role: os.path.join(arguments.signoff, name) for role, name in levels.items()}
        figures = {role: read_figures(folder) for role, folder in folders.items()}
        instances = {role: read_instances(folder) for role, folder in folders.items()}
        activity = read_activity(arguments.activity)
        access = read_access(arguments.access)
        clock_rise_pj, clock_fall_pj = read_clock_energy(arguments.liberty)
    except Failure as failure:
        print(f"FAIL {failure}")
        return 1

    # POWER PER LEVEL
    # The top holds each partition as one hardened instance, whose power is that partition's own run.
    block_figures = {levels["way"]: figures["way"], levels["repair"]: figures["repair"]}
    tables = {}
    # The sign-off command adds macro_mw to every SRAM in its figures but not in its instance table.
    way_sram_count = sum(1 for _, cell, _ in instances["way"] if cell.startswith("fakeram"))
    floor_mw = way_sram_count * arguments.macro_mw
    for role in ("way", "repair", "top"):
        blocks = block_figures if role == "top" else {}
        tables[role] = power_table(instances[role], figures[role], blocks, block_figures, levels[role], failures,
                                   floor_mw if role == "way" else 0.0)
    for role in ("repair", "top"):
        if tables[role][1]:
            failures.append(f"{levels[role]} holds SRAMs outside the ways: {' '.join(sorted(tables[role][1]))}")
    if not tables["top"][2]:
        failures.append(f"{levels['top']} holds no hardened partitions")

    # SRAMS OF THE WAY
    way_srams = tables["way"][1]
    slots = sorted({int(SRAM_NAME.match(name).group(2)) for name in way_srams})
    if not way_srams or slots != list(range(len(slots))):
        failures.append(f"{levels['way']} SRAMs {' '.join(sorted(way_srams))} are not slots 0 to N-1")
    names = [f"u_sram_p{slot}" for slot in slots] + [f"u_sram_m{slot}" for slot in slots]
    for name in names:
        if name not in way_srams:
            failures.append(f"{levels['way']} power lacks {name}")
        if f"{name}.u_macro.ce_in" not in activity or f"{name}.u_macro.clk" not in activity:
            failures.append(f"{arguments.activity} lacks the ce_in or clk activity of {name}")
    ways = sorted({way for way, _ in access})
    if arguments.activity_way not in ways:
        failures.append(f"{arguments.access} lacks {arguments.activity_way}")
    for way in ways:
        for name in names:
            if (way, name) not in access:
                failures.append(f"{arguments.access} lacks {way} {name}")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1

    # ACCESS FRACTIONS
    period_ns = figures["way"]["period_ns"]
    workload_ns = figures["way"]["workload_ns"]
    fractions = {}
    for (way, name), counts in access.items():
        cycles = counts["cycles"]
        if cycles == 0:
            failures.append(f"{way} {name} counted no cycles")
            continue
        parts = [counts[kind] / cycles for kind in ("reads", "writes", "retries", "scrubs")]
        fractions[(way, name)] = parts + [sum(parts)]
        if counts["collisions"]:
            failures.append(f"{way} {name} has {counts['collisions']} cycles with a write and a read due")
    cycles = access[(arguments.activity_way, names[0])]["cycles"]
    if abs(cycles * period_ns - workload_ns) > 2 * period_ns:
        failures.append(f"the simulation counted {cycles} cycles, the sign-off workload is "
                        f"{workload_ns / period_ns:.1f} cycles ({workload_ns} ns)")
    for name in names:
        duty = activity[f"{name}.u_macro.ce_in"][1]
        total = fractions[(arguments.activity_way, name)][4]
        if abs(total - duty) > arguments.tolerance:
            failures.append(f"{arguments.activity_way} {name} access sum {total:.5f} against ce_in duty "
                            f"{duty:.5f}, over the tolerance {arguments.tolerance}")

    # CLOCK GATING OF EACH SRAM
    # An SRAM whose clock toggles at the core clock's rate is not gated, and gating it would
    # charge its clock pin energy only on the edges of cycles with an access. A gated SRAM's
    # clock must toggle twice in each cycle with an access and never elsewhere.
    core_toggles_per_s = 2 / (period_ns * 1e-9)
    gating = {}
    gated_names = []
    for name in names:
        toggles_per_s = activity[f"{name}.u_macro.clk"][0]
        duty = activity[f"{name}.u_macro.ce_in"][1]
        clock_duty = toggles_per_s / core_toggles_per_s
        clock_mw = toggles_per_s / 2 * (clock_rise_pj + clock_fall_pj) * 1e-9
        if clock_duty > 1 - arguments.tolerance:
            saving_mw = (1 - duty) * clock_mw
        else:
            gated_names.append(name)
            saving_mw = 0.0
            if abs(clock_duty - duty) > arguments.tolerance:
                failures.append(f"{name} clock toggles in {clock_duty:.5f} of the cycles, its enable's duty is "
                                f"{duty:.5f}")
        gating[name] = (clock_mw, duty, saving_mw, way_srams[name][3] - saving_mw, clock_duty)
    gated = len(gated_names) == len(names)
    if gated_names and not gated:
        failures.append(f"SRAMs {' '.join(n for n in names if n not in gated_names)} are clocked in every cycle, "
                        f"{' '.join(gated_names)} are gated")
    way_saving_mw = sum(entry[2] for entry in gating.values())
    way_count = sum(1 for cell, _ in tables["top"][2].values() if cell == levels["way"])
    block_saving_mw = way_count * way_saving_mw
    own_fraction_saving_mw = 0.0 if gated else sum((1 - fractions[(way, name)][4]) * gating[name][0]
                                                   for way in ways for name in names)
    least = min(names, key=lambda name: gating[name][3])
    minimum_mw = gating[least][3]
    macro_mw = arguments.ir_floor_mw - minimum_mw

    # IR FLOOR AND WORKLOAD POWER
    # Every SRAM with the configured macro_mw must reach the floor. The workload power leaves
    # the added figure out.
    if arguments.macro_mw > 0 and minimum_mw + arguments.macro_mw < arguments.ir_floor_mw - 1e-9:
        failures.append(f"IR floor: {least} at {minimum_mw:.4f} mW with macro_mw {arguments.macro_mw} reaches "
                        f"{minimum_mw + arguments.macro_mw:.4f} mW, under {arguments.ir_floor_mw} mW")
    way_workload_mw = figures["way"]["power_mw"] - floor_mw
    block_workload_mw = figures["top"]["power_mw"] - way_count * floor_mw
    for label, value, target in (("way", way_workload_mw, arguments.way_target_mw),
                                 ("block", block_workload_mw, arguments.block_target_mw)):
        if target is not None and value > target:
            failures.append(f"workload power of the {label} {value:.4f} mW is over its target {target} mW")

    # WRITE THE REPORTS
    os.makedirs(arguments.output, exist_ok=True)
    header = f"{'group (mW)':<28}{'internal':>12}{'switching':>12}{'leakage':>12}{'total':>12}"
    summary = []
    for role in ("way", "repair", "top"):
        sums, srams, block_rows, checks = tables[role]
        zero = [0.0, 0.0, 0.0, 0.0]
        lines = [f"POWER {levels[role]} at TT, sign-off run in {folders[role]}",
                 f"workload {figures[role]['workload_ns']} ns, figures from report.json and power/instances.tsv",
                 "", header]
        if role == "way":
            for kind, label in (("p", "primaries"), ("m", "mirrors")):
                subtotal = [0.0, 0.0, 0.0, 0.0]
                for slot in slots:
                    values = srams[f"u_sram_{kind}{slot}"]
                    lines.append(format_row(f"  u_sram_{kind}{slot}", values))
                    subtotal = [a + b for a, b in zip(subtotal, values)]
                lines.append(format_row(f"SRAM {label}", subtotal))
        if role == "top":
            for instance in sorted(block_rows):
                cell, values = block_rows[instance]
                lines.append(format_row(f"  {instance} ({cell})", values))
            lines.append(format_row("hardened partitions", sums.get("block", zero)))
        for group, label in (("clock", "clock network"), ("sequential", "registers"),
                             ("combinational", "combinational")):
            lines.append(format_row(label, sums.get(group, zero)))
        total = [sum(sums.get(group, zero)[index] for group in sums) for index in range(4)]
        lines.append(format_row("total", total))
        lines.append("")
        if role == "top":
            lines.append("Each way and the repair partition are one hardened instance here. Their figures are")
            lines.append(f"their own runs ({levels['way']}, {levels['repair']}), and every way takes the figures of "
                         f"the way run, whose activity is that of {arguments.activity_way}.")
            lines.append("The top's own internal, switching and leakage figures leave the partitions out.")
            lines.append("")
        lines.append("check against report.json (mW)")
        for figure, value in checks:
            verdict = "ok" if close(value, figures[role][figure]) else "MISMATCH"
            lines.append(f"  {figure:<24}{figures[role][figure]:>12.4f}{value:>12.4f}  {verdict}")
        if role == "way":
            lines += ["", f"ACCESS FRACTIONS of the cycles, workload simulation ({cycles} cycles)",
                      f"{'SRAM':<14}{'reads':>10}{'writes':>10}{'retries':>10}{'scrubs':>10}{'sum':>10}"
                      f"{'ce_in duty':>12}{'diff':>11}"]
            for name in names:
                parts = fractions[(arguments.activity_way, name)]
                duty = activity[f"{name}.u_macro.ce_in"][1]
                lines.append(f"{name:<14}" + "".join(f"{value:>10.5f}" for value in parts)
                             + f"{duty:>12.5f}{parts[4] - duty:>+11.7f}")
            lines.append(f"ce_in duty from the sign-off activity of {arguments.activity_way}, "
                         f"tolerance {arguments.tolerance} on the sum")
            lines.append("Writes include the clear sweep after reset. A scrubbing lookup whose primary failed")
            lines.append("counts as a retry.")
            for way in ways:
                if way == arguments.activity_way:
                    continue
                lines += ["", f"{way} (simulation only, no sign-off activity to compare)"]
                for name in names:
                    lines.append(f"{name:<14}" + "".join(f"{value:>10.5f}" for value in fractions[(way, name)]))
            lines += ["", f"CLOCK GATING per SRAM, clk pin energy {clock_rise_pj:.4f} pJ rise and "
                      f"{clock_fall_pj:.4f} pJ fall, SRAM clocks " + ("gated" if gated else "free"),
                      f"{'SRAM':<14}{'clock mW':>10}{'ce_in':>10}{'clk duty':>10}{'saving mW':>11}{'gated mW':>10}"]
            for name in names:
                clock_mw, duty, saving_mw, gated_mw, clock_duty = gating[name]
                lines.append(f"{name:<14}{clock_mw:>10.4f}{duty:>10.5f}{clock_duty:>10.5f}{saving_mw:>11.4f}"
                             f"{gated_mw:>10.4f}")
            lines += [f"way saving {way_saving_mw:.4f} mW of {figures['way']['power_mw']:.4f} mW",
                      f"block saving {block_saving_mw:.4f} mW ({way_count} ways, none in the repair partition "
                      f"or the top) of {figures['top']['power_mw']:.4f} mW",
                      f"block saving with each way's own simulated fractions {own_fraction_saving_mw:.4f} mW",
                      f"least gated SRAM {least} at {minimum_mw:.4f} mW, so macro_mw = "
                      f"{arguments.ir_floor_mw} - {minimum_mw:.4f} = {macro_mw:.4f} mW",
                      f"configured macro_mw {arguments.macro_mw} mW, {least} at "
                      f"{minimum_mw + arguments.macro_mw:.4f} mW with it",
                      f"workload power without it: way {way_workload_mw:.4f} mW, block {block_workload_mw:.4f} mW"]
        path = os.path.join(arguments.output, f"{levels[role]}.txt")
        with open(path, "w") as report:
            report.write("\n".join(lines) + "\n")
        summary.append(f"{levels[role]:<18}{figures[role]['power_mw']:>10.4f} mW  report {path}")

    summary += [f"primaries {sum(way_srams[f'u_sram_p{s}'][3] for s in slots):.4f} mW, "
                f"mirrors {sum(way_srams[f'u_sram_m{s}'][3] for s in slots):.4f} mW per way",
                (f"SRAM clocks gated, least accessed {min(names, key=lambda name: gating[name][1])}" if gated else
                 f"least accessed {min(names, key=lambda name: gating[name][1])}, clock gating saves "
                 f"{way_saving_mw:.4f} mW per way and {block_saving_mw:.4f} mW in the block"),
                f"P_min {minimum_mw:.4f} mW ({least}), macro_mw {macro_mw:.4f} mW, configured "
                f"{arguments.macro_mw} mW",
                f"workload power without the IR floor: way {way_workload_mw:.4f} mW, block "
                f"{block_workload_mw:.4f} mW" + ("" if arguments.way_target_mw is None else
                f" (targets {arguments.way_target_mw} and {arguments.block_target_mw} mW)")]
    for failure in failures:
        summary.append(f"FAIL {failure}")
    summary.append("POWER REPORT " + ("FAIL" if failures else "PASS"))
    with open(os.path.join(arguments.output, "summary.txt"), "w") as report:
        report.write("\n".join(summary) + "\n")
    print("\n".join(summary))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
