#!/usr/bin/env python3
import argparse
import re
import sys

PIN = "llr_valid"


def port(text, path):
    found = re.search(r"^(    - " + PIN + r" \+ NET .*?;\n)", text, re.S | re.M)
    if not found:
        sys.exit(f"llr_pin_left_east: no pin {PIN} in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Puts one LLR pin of revision B's DEF back where the base "
                                                 "revision has it, in place.")
    parser.add_argument("base_def")
    parser.add_argument("revision_def")
    args = parser.parse_args()

    base = port(open(args.base_def).read(), args.base_def).group(1)
    text = open(args.revision_def).read()
    revision = port(text, args.revision_def)
    if revision.group(1) == base:
        sys.exit(f"llr_pin_left_east: {PIN} is already where the base revision has it")
    with open(args.revision_def, "w") as out:
        out.write(text[:revision.start(1)] + base + text[revision.end(1):])
    print(f"llr_pin_left_east: {PIN} of {args.revision_def} put back on the base revision's east edge")


if __name__ == "__main__":
    main()
