#!/usr/bin/env python3
# =====================================================================
# check_scan_shift.py
# Simulated scan shift against the chains of the layout
# =====================================================================

import argparse
import re
import sys

from check_floorplan import Layout, trace_chains

CHAINS = {"sge_engine": 8, "alee_sge": 64}

# Bits compared past the chain's length, enough to rule out any other delay
COMPARED_BITS = 64


def read_simulation(path):
    """{chain: (length, inverted, mismatches, compared)} and the closing line, from the simulation log."""
    found, summary = {}, None
    for line in open(path, encoding="utf-8", errors="replace"):
        match = re.match(r"scan_chain (\d+): length (\d+) inverted (\d) mismatches (\d+) of (\d+)", line)
        if match:
            found[int(match[1])] = tuple(int(value) for value in match.groups()[1:])
        elif re.match(r"scan_chain (\d+): ", line):
            found[int(line.split()[1].rstrip(":"))] = (0, 0, -1, 0)
        elif line.startswith("scan_shift:"):
            summary = line.strip()
    return found, summary


def main():
    parser = argparse.ArgumentParser(description="Compare each simulated chain's delay and polarity with its length in the layout.")
    parser.add_argument("simulation", help="log of the scan shift simulation")
    parser.add_argument("def_file", help="DEF of the simulated netlist's stage")
    parser.add_argument("--partition-def", help="the partition's DEF, at the top")
    args = parser.parse_args()

    try:
        layout = Layout(args.def_file)
        level = layout.design
        expected = trace_chains(layout)
        inner = trace_chains(Layout(args.partition_def)) if args.partition_def else {}
        simulated, summary = read_simulation(args.simulation)
    except (OSError, TypeError, IndexError, ValueError) as error:
        print(f"FAIL scan_shift: cannot read the inputs: {error}")
        return 1
    if level not in CHAINS:
        print(f"FAIL scan_shift: design {level} is neither level")
        return 1
    if level != "sge_engine" and not inner:
        print("FAIL scan_shift: the top needs the partition's DEF for the length of its chains")
        return 1
    if summary is None:
        print(f"FAIL scan_shift {level}: the simulation did not finish ({args.simulation})")
        return 1

    # A chain counts every scan register once, the partition's included.
    # Each register passes its data inverted through QN, so a chain
    # inverts when its registers and inverters add up to an odd count.
    faults, lengths = [], []
    for chain in range(CHAINS[level]):
        if chain not in expected:
            faults.append(f"chain {chain} not in the layout")
            continue
        flops, route, fault, inverters = expected[chain]
        if fault:
            faults.append(f"layout: {fault}")
            continue
        if level != "sge_engine":
            partition = inner.get(chain % 8)
            if not partition or partition[2]:
                faults.append(f"chain {chain}: partition chain {chain % 8} broken in its layout")
                continue
            flops += partition[0]
            inverters += partition[3]
        if chain not in simulated:
            faults.append(f"chain {chain} missing from the simulation")
            continue
        length, inverted, mismatches, compared = simulated[chain]
        if mismatches < 0:
            faults.append(f"chain {chain}: output stayed unknown; a chain of {flops} registers needs more cycles")
        elif compared < COMPARED_BITS:
            faults.append(f"chain {chain}: only {compared} bits compared past its length, {COMPARED_BITS} needed")
        elif mismatches:
            faults.append(f"chain {chain}: {mismatches} bits wrong after {length} cycles")
        elif length != flops:
            faults.append(f"chain {chain}: pattern arrives after {length} cycles, the chain holds {flops} registers")
        elif inverted != (flops + inverters) % 2:
            faults.append(f"chain {chain}: {'inverted' if inverted else 'not inverted'} after {flops} registers and {inverters} inverters")
        else:
            lengths.append(length)

    print(f"scan_shift {level}: {summary}")
    for fault in faults:
        print(f"scan_shift {level}: {fault}")
    verdict = "PASS" if not faults else "FAIL"
    span = f", {min(lengths)} to {max(lengths)} cycles" if lengths else ""
    print(f"{verdict} scan_shift {level}: {len(lengths)} of {CHAINS[level]} chains deliver the pattern after exactly their length{span}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
