#!/usr/bin/env python3
# =====================================================================
# check_ir_cells.py
# Static drop at the level's own cells
# =====================================================================

# The top leaves out its partitions, because the sign-off analysis puts
# each partition's current on its pin straps at one height. Its own cells
# are then held to the top's share of the drop.
#
# The share is taken of the slow corner's rail. A power pin above that
# rail means the analysis ran at another corner, whose drop would be
# judged against the wrong supply, so it fails the check.

import argparse
import csv
import fnmatch
import sys

RAIL_TOLERANCE_V = 1e-6
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def worst_drop(path, net, supply, excluded):
    """(drop in volts, instance, x, y, instances counted) for one net's voltage file."""
    ground = net.upper() in ("VSS", "GND")
    worst = None
    counted = 0
    with open(path, newline="", encoding="utf-8") as file:
        reader = csv.reader(file)
        header = next(reader, None)
        if header != HEADER:
            raise ValueError(f"{path}: header {header}, expected {HEADER}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(HEADER):
                raise ValueError(f"{path}:{number}: {len(row)} fields")
            name = row[0].replace("\\", "")
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in excluded):
                continue
            try:
                voltage = float(row[5])
            except ValueError:
                raise ValueError(f"{path}:{number}: unparsed voltage {row[5]!r}") from None
            if not ground and voltage > supply + RAIL_TOLERANCE_V:
                raise ValueError(f"{path}:{number}: {name} at {voltage:.4f} V, above the {supply:.3f} V rail; "
                                 f"the analysis ran at another supply")
            drop = voltage if ground else supply - voltage
            counted += 1
            if worst is None or drop > worst[0]:
                worst = (drop, name, float(row[3]), float(row[4]))
    if worst is None:
        raise ValueError(f"{path}: no instance left to judge")
    return worst + (counted,)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--net", action="append", required=True, metavar="NAME=FILE")
    parser.add_argument("--supply", type=float, required=True, help="supply in volts")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--exclude", action="append", default=[], help="instance name pattern")
    arguments = parser.parse_args()

    failed = False
    for entry in arguments.net:
        net, _, path = entry.partition("=")
        try:
            drop, name, x, y, counted = worst_drop(path, net, arguments.supply, arguments.exclude)
        except (OSError, ValueError) as error:
            print(f"FAIL ir_cells {arguments.level} {net}: {error}")
            failed = True
            continue
        percent = 100.0 * drop / arguments.supply
        limit_mv = 10.0 * arguments.limit_pct * arguments.supply
        verdict = "PASS" if percent <= arguments.limit_pct else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} ir_cells {arguments.level} {net}: {percent:.2f}% ({1000 * drop:.1f} mV) at {name} "
              f"({x:.2f}, {y:.2f}) over {counted} instance pins "
              f"(limit {arguments.limit_pct:.1f}% of {arguments.supply:.2f} V, {limit_mv:.1f} mV)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
