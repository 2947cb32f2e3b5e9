#!/usr/bin/env python3
# =====================================================================
# cell_models.py
# Kit cell models for every threshold voltage
# =====================================================================

import argparse
import re
import sys

# The kit models only the RVT cells, and repeats its primitives in every
# file. The other voltages have the same function under their own
# suffix, so each module is written once a voltage, each primitive once.
SUFFIXES = ("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")
BLOCK = re.compile(r"^(?:`timescale[^\n]*\n)?(?:`celldefine\s*\n)?\s*(module|primitive)\s+(\w+).*?^\s*end\1\b(?:\s*\n`endcelldefine)?",
                   re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description="Write the kit's cell models once for each threshold voltage.")
    parser.add_argument("models", nargs="+", help="the kit's RVT model files")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    primitives, modules = {}, {}
    for path in args.models:
        text = open(path, encoding="utf-8", errors="replace").read()
        for match in BLOCK.finditer(text):
            kind, name = match[1], match[2]
            if kind == "primitive":
                primitives.setdefault(name, match[0])
            elif name.endswith(SUFFIXES[0]):
                modules.setdefault(name, match[0])
    if not modules:
        print(f"cell_models: no cell module in {', '.join(args.models)}")
        return 1

    with open(args.output, "w", encoding="utf-8") as output:
        output.write("`timescale 1ns/10ps\n")
        for text in primitives.values():
            output.write(text + "\n\n")
        for suffix in SUFFIXES:
            for text in modules.values():
                output.write(text.replace(SUFFIXES[0], suffix) + "\n\n")
    print(f"cell_models: {len(modules)} cells in {len(SUFFIXES)} voltages, {len(primitives)} primitives")
    return 0


if __name__ == "__main__":
    sys.exit(main())
