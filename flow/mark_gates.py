#!/usr/bin/env python3
"""Rings each macro clock gate on a picture of the die, read from the routed DEF."""
import argparse
import re
import subprocess
import sys

GATE = re.compile(r"^\s*-\s+(\S*\.u_(?:write_|read_)?clock_gate\.u_cell)\s+(ICG\S+)\s+.*?"
                  r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("picture")
    parser.add_argument("out")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--expect", type=int, required=True, help="the number of macro clock gates")
    parser.add_argument("--resolution", type=float, required=True, help="um a pixel")
    args = parser.parse_args()

    units = None
    die_height = None
    gates = []
    with open(args.def_file) as lines:
        for line in lines:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die_height is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die_height = max(numbers[1::2])
            match = GATE.match(line)
            if match:
                gates.append((match.group(1), int(match.group(3)), int(match.group(4))))
    if units is None or die_height is None:
        sys.exit(f"mark_gates: {args.def_file} has no units or die area")
    if len(gates) != args.expect:
        sys.exit(f"mark_gates: {len(gates)} macro clock gates in {args.def_file}, not {args.expect}")

    draw = ["fill none", "stroke red", "stroke-width 5"]
    for _, x, y in gates:
        px = x / units / args.resolution
        py = (die_height - y) / units / args.resolution
        draw.append(f"circle {px:.0f},{py:.0f} {px + 30:.0f},{py:.0f}")
    subprocess.run(["convert", args.picture, "-draw", " ".join(draw), args.out], check=True)
    print(f"mark_gates: {len(gates)} macro clock gates ringed on {args.out}")


if __name__ == "__main__":
    main()
