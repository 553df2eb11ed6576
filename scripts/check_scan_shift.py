import argparse
import re
import sys
from pathlib import Path

LENGTH_LIMIT = 600
WAYS = 4

FLOW_LINE = re.compile(r"^SCAN chain (\d+)(?: \(\w+\))?: (\d+) flops")
SIMULATION_LINE = re.compile(r"^SCAN chain (\d+): (\d+) flops from scan_in\[(\d+)\], (inverted|not inverted)")
SIMULATION_END = re.compile(r"^SCAN SHIFT END")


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulation", required=True, type=Path)
    parser.add_argument("--way", required=True, type=Path)
    parser.add_argument("--repair", required=True, type=Path)
    parser.add_argument("--top", required=True, type=Path)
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
    if not arguments.simulation.is_file():
        sys.exit(f"FAIL missing simulation log {arguments.simulation}")
    for line in arguments.simulation.read_text().splitlines():
        match = SIMULATION_LINE.match(line)
        if match:
            found[int(match.group(1))] = (int(match.group(2)), int(match.group(3)), match.group(4) == "inverted")
        ended = ended or bool(SIMULATION_END.match(line))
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

    if failures:
        print(f"SCAN SHIFT FAIL: {failures} of {len(expected)} chains")
        sys.exit(1)
    lengths = [found[bit][0] for bit in expected]
    print(f"SCAN SHIFT PASS: {len(expected)} chains of {min(lengths)} to {max(lengths)} flops")


if __name__ == "__main__":
    main()
