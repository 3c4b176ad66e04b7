#!/usr/bin/env python3
import argparse
import re
import sys

# Just above the specification's 28%, so that the check must catch a narrow breach.
SHARE_PCT = 30.0


def main():
    parser = argparse.ArgumentParser(description="Swaps RVT logic cells for their SLVT twins, in netlist "
                                                 "order, until SLVT holds a given share of the instances.")
    parser.add_argument("netlist")
    args = parser.parse_args()

    lines = open(args.netlist).read().split("\n")
    cells = [(number, found.group(1)) for number, line in enumerate(lines)
             if (found := re.match(r"\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+\S+\s*\(\.", line))]
    slvt = sum(1 for _, master in cells if master.endswith("_SL"))
    wanted = int(len(cells) * SHARE_PCT / 100) + 1
    swapped = 0
    for number, master in cells:
        if slvt >= wanted:
            break
        if master.endswith("_R"):
            lines[number] = lines[number].replace(master, master[:-2] + "_SL", 1)
            slvt += 1
            swapped += 1
    if slvt < wanted:
        sys.exit(f"slvt_swapped: only {slvt} of {len(cells)} instances can be SLVT")
    with open(args.netlist, "w") as out:
        out.write("\n".join(lines))
    print(f"slvt_swapped: {swapped} RVT cells made SLVT in {args.netlist}, {slvt} of {len(cells)} instances")


if __name__ == "__main__":
    main()
