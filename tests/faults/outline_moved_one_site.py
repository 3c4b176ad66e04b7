#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Deliberate test bug: moves the east edge of a floorplan "
                                                 "DEF one site outward, die and rows, in place.")
    parser.add_argument("def_file")
    args = parser.parse_args()

    text = open(args.def_file).read()
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if die is None:
        sys.exit(f"outline_moved_one_site: no DIEAREA in {args.def_file}")
    east = int(die.group(3))
    rows = list(re.finditer(r"^(ROW \S+ \S+ (-?\d+) -?\d+ \S+ DO )(\d+)( BY 1 STEP )(\d+)", text, re.M))
    if not rows:
        sys.exit(f"outline_moved_one_site: no ROW in {args.def_file}")
    site = int(rows[0].group(5))
    moved = 0
    for row in reversed(rows):
        x, count, step = int(row.group(2)), int(row.group(3)), int(row.group(5))
        if x + count * step == east:
            text = text[:row.start(3)] + str(count + 1) + text[row.end(3):]
            moved += 1
    if not moved:
        sys.exit(f"outline_moved_one_site: no row ends at the east edge of {args.def_file}")
    text = text[:die.start(3)] + str(east + site) + text[die.end(3):]
    with open(args.def_file, "w") as out:
        out.write(text)
    print(f"outline_moved_one_site: east edge and {moved} rows moved by one site ({site} units) in {args.def_file}")


if __name__ == "__main__":
    main()
