#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from bad_defs import move_macro  # noqa: E402

MACROS = {"fakeram7_256x32", "fakeram7_128x64", "fakeregfile_64x64"}


def main():
    parser = argparse.ArgumentParser(description="Moves the first macro of a routed DEF by one site, in place.")
    parser.add_argument("def_file")
    args = parser.parse_args()

    lines = open(args.def_file).read().split("\n")
    move_macro(lines, MACROS)
    with open(args.def_file, "w") as out:
        out.write("\n".join(lines))


if __name__ == "__main__":
    main()
