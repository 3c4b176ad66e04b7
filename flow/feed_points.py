#!/usr/bin/env python3
import argparse
import re

# BUMPS
# Each rail sits on its own 50 um grid; the VSS grid is offset by half a
# pitch in both directions. A bump's pad is 16 um wide. The block's first
# bumps stand 25 um (VDD) and 50 um (VSS) from the southwest corner, in x and
# y alike; a slot of the top's may give its own (--first).
PITCH = 50.0
FIRST = {"VDD": 25.0, "VSS": 50.0}
PAD = 16.0
STEP = 1.6                              # the sign-off places a 1.6 um box at each point
KEEPOUT = 15.0                          # southeast corner, no supply wires there


def read_def(path):
    units = 1000
    die = None
    straps = {"VDD": set(), "VSS": set()}
    net = None
    in_special = False
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                name = re.match(r"\s*-\s+(\S+)", line)
                if name:
                    net = name.group(1)
                for shape in re.finditer(r"M9 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", line):
                    x1, y1, x2, y2 = shape.groups()
                    if net in straps and x2 in ("*", x1):
                        straps[net].add(int(x1) / units)
    if die is None or not straps["VDD"] or not straps["VSS"]:
        raise SystemExit(f"{path}: no die area or no M9 straps of VDD and VSS")
    return die, {net: sorted(found) for net, found in straps.items()}


def feed_points(die, straps, net, first):
    width, height = die
    points = []
    x = first[net]
    while x < width:
        y = first[net]
        while y < height:
            for strap in straps[net]:
                if abs(strap - x) > PAD / 2:
                    continue
                for index in range(int(PAD / STEP)):
                    along = y - PAD / 2 + STEP / 2 + STEP * index
                    in_keepout = strap > width - KEEPOUT - STEP and along < KEEPOUT + STEP
                    if STEP / 2 <= along <= height - STEP / 2 and not in_keepout:
                        points.append((round(strap, 2), round(along, 2)))
            y += PITCH
        x += PITCH
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--first", action="append", default=[], metavar="NET=UM",
                        help="the first bump of a rail, this far from the southwest corner in x and y")
    args = parser.parse_args()
    first = dict(FIRST)
    for item in args.first:
        net, _, value = item.partition("=")
        if net not in first or not value:
            raise SystemExit(f"--first {item}: not VDD=UM or VSS=UM")
        first[net] = float(value)
    die, straps = read_def(args.def_file)
    for net in ("VDD", "VSS"):
        points = feed_points(die, straps, net, first)
        if not points:
            raise SystemExit(f"no feed point lands on a {net} strap")
        rows = [", ".join(f'["M9", {x}, {y}]' for x, y in points[start:start + 5])
                for start in range(0, len(points), 5)]
        print(f"sources.{net} = [\n" + ",\n".join("  " + row for row in rows) + ",\n]")


if __name__ == "__main__":
    main()
