#!/usr/bin/env python3
import argparse
import re
import sys

TRACK_UM = 0.048  # M4 and M5 pitch


def main():
    parser = argparse.ArgumentParser(description="Deliberate test bug: moves one pin of a DEF by one track "
                                                 "along its edge, in place.")
    parser.add_argument("def_file")
    parser.add_argument("--pin", default="llr_data[0]")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    pattern = (r"^(\s*- " + re.escape(args.pin) + r" \+ NET .*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))")
    match = re.search(pattern, text, re.M | re.S)
    if match is None:
        sys.exit(f"pin_moved_one_track: no placed pin {args.pin} in {args.def_file}")
    x, y = int(match.group(2)), int(match.group(3))
    step = round(TRACK_UM * units)
    # A pin on the south or north edge moves along x, one on the west or east edge along y.
    die = [int(v) for v in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
    if abs(y - die[1]) < step or abs(y - die[3]) < step:
        x += step
    else:
        y += step
    text = text[:match.start(2)] + f"{x} {y}" + text[match.end(3):]
    with open(args.def_file, "w") as out:
        out.write(text)
    print(f"pin_moved_one_track: {args.pin} moved by {TRACK_UM} um to ({x / units:g}, {y / units:g}) um "
          f"in {args.def_file}")


if __name__ == "__main__":
    main()
