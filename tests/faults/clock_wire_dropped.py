#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Drops one wire of the first clock tree net of a routed "
                                                 "DEF, in place.")
    parser.add_argument("def_file")
    args = parser.parse_args()

    lines = open(args.def_file).read().split("\n")
    start = next((number for number, line in enumerate(lines)
                  if re.match(r"    - clknet_\S+ ", line) and "+ USE CLOCK" in line), None)
    if start is None:
        sys.exit(f"clock_wire_dropped: no clock tree net in {args.def_file}")

    # A middle segment, so that the net's first and last statements stay whole.
    name = lines[start].split()[1]
    number = start + 1
    while not re.match(r"\s*NEW \S+ \( \S+ \S+ \) \( \S+ \S+ \)\s*$", lines[number]):
        if lines[number].rstrip().endswith(";"):
            sys.exit(f"clock_wire_dropped: {name} has no wire segment to drop")
        number += 1
    dropped = lines.pop(number).strip()
    with open(args.def_file, "w") as out:
        out.write("\n".join(lines))
    print(f"clock_wire_dropped: {dropped} of {name} dropped from {args.def_file}")


if __name__ == "__main__":
    main()
