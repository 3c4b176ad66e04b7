#!/usr/bin/env python3
"""Draws the spare groups and the spares that an ECO used on a picture of the die."""
import argparse
import subprocess
import sys


def read_places(path):
    places = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) < 4:
                sys.exit(f"mark_spares: {path} line {number} is not 'name cell x y ...'")
            places[fields[0]] = (fields[1], float(fields[2]), float(fields[3]))
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("picture")
    parser.add_argument("out")
    parser.add_argument("--spares", required=True, help="the insertion map")
    parser.add_argument("--used", required=True, help="the spares that the ECO used")
    parser.add_argument("--die-height", type=float, required=True)
    parser.add_argument("--resolution", type=float, required=True, help="um a pixel")
    args = parser.parse_args()

    spares = read_places(args.spares)
    used = read_places(args.used)
    if not spares or not used:
        sys.exit("mark_spares: no spares or no used spares to mark")
    missing = sorted(set(used) - set(spares))
    if missing:
        sys.exit(f"mark_spares: used spares not in the map: {', '.join(missing)}")

    def pixel(x, y):
        return x / args.resolution, (args.die_height - y) / args.resolution

    groups = {}
    for name, (_, x, y) in spares.items():
        group = name.rsplit("_", 1)[0]
        groups.setdefault(group, []).append(pixel(x, y))
    draw = ["fill none", "stroke yellow", "stroke-width 3"]
    for points in groups.values():
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        draw.append(f"rectangle {min(xs) - 6:.0f},{min(ys) - 12:.0f} {max(xs) + 20:.0f},{max(ys) + 6:.0f}")
    draw += ["stroke red", "stroke-width 5"]
    for name in used:
        x, y = pixel(*used[name][1:])
        draw.append(f"circle {x:.0f},{y:.0f} {x + 40:.0f},{y:.0f}")
    subprocess.run(["convert", args.picture, "-draw", " ".join(draw), args.out], check=True)
    print(f"mark_spares: {len(groups)} groups and {len(used)} used spares marked on {args.out}")


if __name__ == "__main__":
    main()
