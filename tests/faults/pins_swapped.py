#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Deliberate test bug: swaps the places of two pins of a DEF, "
                                                 "in place, so that the edge's order differs.")
    parser.add_argument("def_file")
    parser.add_argument("--pins", nargs=2, default=["llr_data[0]", "llr_data[1]"])
    args = parser.parse_args()

    text = open(args.def_file).read()
    places = []
    for pin in args.pins:
        pattern = r"^(\s*- " + re.escape(pin) + r" \+ NET .*?\+ (?:FIXED|PLACED) \( )(-?\d+ -?\d+)( \))"
        match = re.search(pattern, text, re.M | re.S)
        if match is None:
            sys.exit(f"pins_swapped: no placed pin {pin} in {args.def_file}")
        places.append(match)
    first, second = sorted(places, key=lambda match: match.start(2))
    text = (text[:first.start(2)] + second.group(2) + text[first.end(2):second.start(2)] + first.group(2)
            + text[second.end(2):])
    with open(args.def_file, "w") as out:
        out.write(text)
    print(f"pins_swapped: {args.pins[0]} and {args.pins[1]} swapped in {args.def_file}")


if __name__ == "__main__":
    main()
