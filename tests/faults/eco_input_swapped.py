#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Deliberate test bug: puts both inputs of the ECO's kind "
                                                 "decode on one kind bit, in place, so that the valid is cleared for "
                                                 "kinds 2 and 3.")
    parser.add_argument("netlist")
    parser.add_argument("used", help="the spares that the ECO used, one a line, name first")
    args = parser.parse_args()

    names = [line.split()[0] for line in open(args.used) if line.strip()]
    nands = [name for name in names if name.endswith("_nand2")]
    if len(nands) != 1:
        sys.exit(f"eco_input_swapped: {args.used} names {len(nands)} NAND2 spares, one expected")
    text = open(args.netlist).read()
    gate = re.search(r"NAND2\w+\s+(" + re.escape(nands[0]) + r")\s*\(([^;]*)\);", text)
    if not gate:
        sys.exit(f"eco_input_swapped: no NAND2 {nands[0]} in {args.netlist}")
    pins = dict(re.findall(r"\.(\w+)\(([^)]*)\)", gate.group(2)))
    body = re.sub(r"\.B\([^)]*\)", f".B({pins['A']})", gate.group(2))
    text = text[:gate.start(2)] + body + text[gate.end(2):]
    with open(args.netlist, "w") as out:
        out.write(text)
    print(f"eco_input_swapped: {gate.group(1)} B moved from {pins['B'].strip()} to {pins['A'].strip()}")


if __name__ == "__main__":
    main()
