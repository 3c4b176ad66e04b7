#!/usr/bin/env python3
import argparse
import re
import statistics
import sys

LINE = re.compile(r"^path_margin: (\S+) setup (-?[\d.]+) ps at \S+ from (\S+), hold (-?[\d.]+) ps at \S+ from (\S+)$")


def main():
    parser = argparse.ArgumentParser(description="Worst, median and best setup and hold slack of the "
                                                 "path_margin lines of one layout.")
    parser.add_argument("lines")
    parser.add_argument("--label", default="")
    parser.add_argument("--count", type=int, default=96, help="pins expected")
    args = parser.parse_args()

    setup, hold = {}, {}
    for number, text in enumerate(open(args.lines), 1):
        found = LINE.match(text.strip())
        if not found:
            sys.exit(f"path_summary: {args.lines}:{number}: unread line")
        setup[found.group(1)] = float(found.group(2))
        hold[found.group(1)] = float(found.group(4))
    if len(setup) != args.count:
        sys.exit(f"path_summary: {len(setup)} pins in {args.lines}, not {args.count}")
    for kind, table in (("setup", setup), ("hold", hold)):
        worst = min(table, key=table.get)
        print(f"path_summary: {args.label} {kind} worst {table[worst]:.1f} ps ({worst}), "
              f"median {statistics.median(table.values()):.1f} ps, best {max(table.values()):.1f} ps")


if __name__ == "__main__":
    main()
