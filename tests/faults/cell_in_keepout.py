#!/usr/bin/env python3
import argparse
import re
import sys

KEEPOUT_UM = 15.0
ROW_HEIGHT_UM = 0.27
CELL = "_31532_"            # an inverter beside the keep-out's north edge


def main():
    parser = argparse.ArgumentParser(description="Moves one placed cell into the keep-out at the "
                                                 "southeast corner of a DEF, in place.")
    parser.add_argument("def_file")
    parser.add_argument("--cell", default=CELL, help=f"the cell to move, default {CELL}")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    x0, y0, x1, y1 = (int(v) for v in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups())

    # Half way into the keep-out, on a row boundary.
    x = x1 - round(KEEPOUT_UM / 2 * units)
    rows = round(KEEPOUT_UM / 2 / ROW_HEIGHT_UM)
    y = y0 + rows * round(ROW_HEIGHT_UM * units)
    pattern = r"^(\s*- " + re.escape(args.cell) + r" \S+ \+ PLACED \( )-?\d+ -?\d+( \) )\S+"
    text, count = re.subn(pattern, rf"\g<1>{x} {y}\g<2>N", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"cell_in_keepout: no placed cell {args.cell} in {args.def_file}")
    with open(args.def_file, "w") as out:
        out.write(text)
    print(f"cell_in_keepout: {args.cell} moved to ({x / units:g}, {y / units:g}) um in {args.def_file}")


if __name__ == "__main__":
    main()
