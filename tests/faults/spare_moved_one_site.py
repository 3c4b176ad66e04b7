#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from bad_spares import SITE_WIDTH, move_component  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Deliberate test bug: moves one spare cell of the final DEF "
                                                 "by a site, in place.")
    parser.add_argument("def_file")
    parser.add_argument("--cell", default="spare_c0r0_nor2")
    args = parser.parse_args()

    lines = open(args.def_file).read().split("\n")
    move_component(lines, args.cell, SITE_WIDTH)
    with open(args.def_file, "w") as out:
        out.write("\n".join(lines))
    print(f"spare_moved_one_site: {args.cell} moved by one site in {args.def_file}")


if __name__ == "__main__":
    main()
