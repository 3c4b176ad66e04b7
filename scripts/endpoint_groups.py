#!/usr/bin/env python3
"""Groups endpoint slacks (pin and slack in ps a line) by register name, bits and lanes folded."""
import argparse
import collections
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("slacks")
    parser.add_argument("--rows", type=int, default=20)
    args = parser.parse_args()

    groups = collections.defaultdict(list)
    for number, line in enumerate(open(args.slacks), 1):
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"endpoint_groups: {args.slacks}:{number}: cannot read '{line.strip()}'")
        name = re.sub(r"\[\d+\]", "[]", fields[0].split("$")[0])
        groups[name].append(float(fields[1]))
    if not groups:
        sys.exit(f"endpoint_groups: no endpoint in {args.slacks}")
    print(f"{'worst ps':>9} {'failing':>8} {'listed':>7}  register")
    for name, slacks in sorted(groups.items(), key=lambda item: min(item[1]))[:args.rows]:
        print(f"{min(slacks):9.1f} {sum(1 for s in slacks if s < 0):8d} {len(slacks):7d}  {name}")


if __name__ == "__main__":
    main()
