#!/usr/bin/env python3
import argparse
import re
import sys

PIN = "tone_valid"
TRACK = 0.048  # M4 and M5 pitch, um


def main():
    parser = argparse.ArgumentParser(description="Deliberate test bug: moves one pin of a built abstract "
                                                 "by one track, so that it no longer matches the routed DEF.")
    parser.add_argument("lef")
    args = parser.parse_args()

    text = open(args.lef).read()
    pin = re.search(r"^\s*PIN " + PIN + r"\s*$(.*?)^\s*END " + PIN + r"\s*$", text, re.M | re.S)
    if pin is None:
        sys.exit(f"abstract_pin_moved: no pin {PIN} in {args.lef}")
    rects = re.findall(r"^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;)", pin.group(1), re.M)
    if len(rects) != 1:
        sys.exit(f"abstract_pin_moved: {PIN} has {len(rects)} shapes, not one")
    lead, x1, y1, x2, y2, tail = rects[0]
    old = "".join((lead, x1, " ", y1, " ", x2, " ", y2, tail))
    new = f"{lead}{x1} {float(y1) + TRACK:.3f} {x2} {float(y2) + TRACK:.3f}{tail}"
    body = pin.group(1).replace(old, new)
    with open(args.lef, "w") as out:
        out.write(text[:pin.start(1)] + body + text[pin.end(1):])
    print(f"abstract_pin_moved: {PIN} moved by {TRACK} um along y in {args.lef}")


if __name__ == "__main__":
    main()
