#!/usr/bin/env python3
"""Holds the wide channel store's common constraints to the block's.

The variant's file must be the block's common constraints line for line, after a header of comment
lines, except for the derate's masters: the released line that names the block's three macro masters
must stand as the one that names the variant's, with fakeram_256x64 in place of fakeram7_256x32, and
the comment above it may differ. Anything else, or a file that cannot be read, fails.
"""
import argparse
import sys

RELEASED = "set typical_macros [get_lib_cells {*/fakeram7_256x32 */fakeram7_128x64 */fakeregfile_64x64}]"
VARIANT = "set typical_macros [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeregfile_64x64}]"


def fail(message):
    print(f"FAIL constraints_diff: {message}")
    sys.exit(1)


def commands(path):
    """The file's lines that are not comments, numbered."""
    try:
        with open(path) as text:
            lines = text.read().splitlines()
    except OSError as error:
        fail(f"{path}: {error}")
    return [(number, line) for number, line in enumerate(lines, 1) if not line.lstrip().startswith("#")]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("released")
    parser.add_argument("variant")
    args = parser.parse_args()
    released, variant = commands(args.released), commands(args.variant)
    if not any(line == RELEASED for _, line in released):
        fail(f"{args.released} has no line naming the released masters")
    if len(released) != len(variant):
        fail(f"{args.variant} has {len(variant)} lines of commands, {args.released} {len(released)}")
    swapped = 0
    for (old_number, old), (new_number, new) in zip(released, variant):
        if old == new:
            continue
        if old == RELEASED and new == VARIANT:
            swapped += 1
            continue
        fail(f"{args.variant}:{new_number} reads '{new.strip()}', {args.released}:{old_number} '{old.strip()}'")
    if swapped != 1:
        fail(f"{args.variant} does not name fakeram_256x64 in place of fakeram7_256x32 in the derate's masters")
    print(f"PASS constraints_diff: {args.variant} equals {args.released} but for the derate's masters "
          f"({len(variant)} lines of commands)")


if __name__ == "__main__":
    main()
