import argparse
import re
import sys
from pathlib import Path

LENGTH_LIMIT = 600
WAYS = 4

FLOW_LINE = re.compile(r"^SCAN chain (\d+)(?: \(\w+\))?: (\d+) flops")
SIMULATION_LINE = re.compile(r"^SCAN chain (\d+): (\d+) flops from scan_in\[(\d+)\], (inverted|not inverted)")
SIMULATION_END = re.compile(r"^SCAN SHIFT END")
SHIFT_COUNT = re.compile(r"^SCAN SHIFT END after (\d+) shifts")
SRAM_START = re.compile(r"^SRAM CLOCK")
SRAM_LINE = re.compile(r"^SRAM CLOCK (\S+) edges (\d+) of (\d+) shift edges$")
SRAM_NAME = re.compile(r"\bu_way(\d+)\.u_sram_([pm])(\d+)\.u_macro$")


# Chain lengths that a level's stitch log reports, by the level's own scan bit
def flow_chains(path):
    if not path.is_file():
        sys.exit(f"FAIL missing stitch log {path}")
    chains = {}
    for line in path.read_text().splitlines():
        match = FLOW_LINE.match(line)
        if match:
            chains[int(match.group(1))] = int(match.group(2))
    if not chains:
        sys.exit(f"FAIL no chain lengths in {path}")
    return chains


# SRAM CLOCKS
# Every SRAM of every way reports its clock's rising edges in the shift, which must equal
# the core clock's. The bench shifts once at each rising edge, so both equal its shift count.
def check_sram_clocks(lines, shifts, slots):
    expected = {(way, kind, slot) for way in range(WAYS) for kind in "pm" for slot in range(slots)}
    reported = set()
    failures = 0
    if not shifts:
        print(f"FAIL SRAM CLOCK shift count: the bench reports {shifts} shifts")
        failures += 1
    for line in lines:
        match = SRAM_LINE.match(line)
        if not match:
            print(f"FAIL SRAM CLOCK line not parsed: {line}")
            failures += 1
            continue
        path, edges, shift_edges = match.group(1), int(match.group(2)), int(match.group(3))
        name = SRAM_NAME.search(path)
        key = (int(name.group(1)), name.group(2), int(name.group(3))) if name else None
        faults = []
        if key not in expected:
            faults.append("not an SRAM of a way")
        elif key in reported:
            faults.append("reported twice")
        reported.add(key)
        if shift_edges != shifts:
            faults.append(f"{shifts} shifts in the bench")
        if edges != shift_edges:
            faults.append(f"{shift_edges - edges} edges missing" if edges < shift_edges
                          else f"{edges - shift_edges} edges too many")
        verdict = "FAIL" if faults else "PASS"
        print(f"{verdict} SRAM CLOCK {path}: edges {edges} of {shift_edges} shift edges"
              + (f"; {', '.join(faults)}" if faults else ""))
        failures += bool(faults)
    for way, kind, slot in sorted(expected - reported):
        print(f"FAIL SRAM CLOCK u_way{way}.u_sram_{kind}{slot}: no count reported")
        failures += 1
    if len(lines) != len(expected):
        print(f"FAIL SRAM CLOCK count: {len(lines)} SRAMs reported, {len(expected)} expected")
        failures += 1

    if failures:
        print(f"SRAM CLOCK FAIL: {failures} faults over {len(lines)} SRAMs")
    else:
        print(f"SRAM CLOCK PASS: {len(lines)} SRAMs clocked at each of {shifts} shift edges")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulation", required=True, type=Path)
    parser.add_argument("--way", required=True, type=Path)
    parser.add_argument("--repair", required=True, type=Path)
    parser.add_argument("--top", required=True, type=Path)
    parser.add_argument("--slots", type=int, choices=(3, 4), default=4)
    arguments = parser.parse_args()

    # EXPECTED CHAINS
    # The ways take the lowest bits of the top's scan ports, way w from bit w times its
    # chain count, then the repair partition, then the top's own chains at their logged bits.
    way = flow_chains(arguments.way)
    repair = flow_chains(arguments.repair)
    top = flow_chains(arguments.top)
    expected = {}
    for w in range(WAYS):
        for chain, length in way.items():
            expected[w * len(way) + chain] = (length, f"u_way{w} chain {chain}")
    for chain, length in repair.items():
        expected[WAYS * len(way) + chain] = (length, f"u_repair chain {chain}")
    for bit, length in top.items():
        if bit in expected:
            sys.exit(f"FAIL top chain {bit} overlaps a partition's bit")
        expected[bit] = (length, "top chain")
    if sorted(expected) != list(range(len(expected))):
        sys.exit(f"FAIL scan bits are not contiguous: {sorted(expected)}")

    # SIMULATED CHAINS
    found = {}
    ended = False
    shifts = None
    sram_lines = []
    if not arguments.simulation.is_file():
        sys.exit(f"FAIL missing simulation log {arguments.simulation}")
    for line in arguments.simulation.read_text().splitlines():
        match = SIMULATION_LINE.match(line)
        if match:
            found[int(match.group(1))] = (int(match.group(2)), int(match.group(3)), match.group(4) == "inverted")
        ended = ended or bool(SIMULATION_END.match(line))
        match = SHIFT_COUNT.match(line)
        if match:
            shifts = int(match.group(1))
        if SRAM_START.match(line):
            sram_lines.append(line)
    if not ended:
        sys.exit(f"FAIL the simulation did not end: {arguments.simulation}")

    # COMPARISON
    # Every flip-flop passes its state inverted, so a chain inverts when its length is odd.
    failures = 0
    for bit in sorted(set(expected) | set(found)):
        length, origin = expected.get(bit, (None, "no chain in the flow"))
        if bit not in found:
            print(f"FAIL chain {bit}: no shift found; flow: {origin}, {length} flops")
            failures += 1
            continue
        seen, source, inverted = found[bit]
        faults = []
        if source != bit:
            faults.append(f"fed from scan_in[{source}]")
        if seen != length:
            faults.append(f"flow has {length}")
        if inverted != (seen % 2 == 1):
            faults.append("polarity does not follow the length")
        if seen > LENGTH_LIMIT:
            faults.append(f"over {LENGTH_LIMIT}")
        verdict = "FAIL" if faults else "PASS"
        polarity = "inverted" if inverted else "not inverted"
        print(f"{verdict} chain {bit}: {seen} flops, {polarity}; flow: {origin}, {length} flops"
              + (f"; {', '.join(faults)}" if faults else ""))
        failures += bool(faults)

    sram_failures = check_sram_clocks(sram_lines, shifts, arguments.slots)

    if failures:
        print(f"SCAN SHIFT FAIL: {failures} of {len(expected)} chains")
    else:
        lengths = [found[bit][0] for bit in expected]
        print(f"SCAN SHIFT PASS: {len(expected)} chains of {min(lengths)} to {max(lengths)} flops")
    if failures or sram_failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
