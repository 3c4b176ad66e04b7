#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Removes the first filler cell from a routed DEF, in place.")
    parser.add_argument("def_file")
    args = parser.parse_args()

    lines = open(args.def_file).read().split("\n")
    found = next((number for number, line in enumerate(lines)
                  if re.match(r"\s*- \S+ FILLER\w*_ASAP7_75t_\w+ ", line)), None)
    if found is None:
        sys.exit(f"filler_removed: no filler in {args.def_file}")
    removed = lines.pop(found).split()[1]
    for number, line in enumerate(lines):
        match = re.match(r"COMPONENTS (\d+) ;", line)
        if match:
            lines[number] = f"COMPONENTS {int(match.group(1)) - 1} ;"
            break
    else:
        sys.exit(f"filler_removed: no COMPONENTS line in {args.def_file}")
    with open(args.def_file, "w") as out:
        out.write("\n".join(lines))
    print(f"filler_removed: {removed} removed from {args.def_file}")


if __name__ == "__main__":
    main()
