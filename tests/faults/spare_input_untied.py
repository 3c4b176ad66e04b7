#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from bad_spares import remove_term, set_pin  # noqa: E402

CELL = "spare_c0r0_nand2"
PIN = "B"


def main():
    parser = argparse.ArgumentParser(description="Deliberate test bug: takes one input of a spare gate off its "
                                                 "tie net and leaves it open, in the final DEF and netlist, in place.")
    parser.add_argument("def_file")
    parser.add_argument("netlist")
    parser.add_argument("--cell", default=CELL)
    parser.add_argument("--pin", default=PIN)
    args = parser.parse_args()

    lines = open(args.def_file).read().split("\n")
    net = remove_term(lines, args.cell, args.pin)
    text = set_pin(open(args.netlist).read(), args.cell, args.pin, None)
    with open(args.def_file, "w") as out:
        out.write("\n".join(lines))
    with open(args.netlist, "w") as out:
        out.write(text)
    print(f"spare_input_untied: {args.cell}/{args.pin} taken off {net} in {args.def_file} and {args.netlist}")


if __name__ == "__main__":
    main()
