#!/usr/bin/env python3
import argparse
import pathlib
import sys


def first_difference(committed, generated):
    old = committed.read_bytes().splitlines()
    new = generated.read_bytes().splitlines()
    for number, (a, b) in enumerate(zip(old, new), start=1):
        if a != b:
            return f"line {number}"
    if len(old) != len(new):
        return f"{len(old)} lines against {len(new)}"
    return "line endings"


def main():
    parser = argparse.ArgumentParser(description="Compare the committed cases with a fresh regeneration.")
    parser.add_argument("committed", type=pathlib.Path)
    parser.add_argument("generated", type=pathlib.Path)
    arguments = parser.parse_args()

    committed = {path.name: path for path in arguments.committed.glob("*.hex")}
    generated = {path.name: path for path in arguments.generated.glob("*.hex")}
    if not generated:
        sys.exit(f"cases: nothing was generated in {arguments.generated}")

    problems = []
    for name in sorted(generated.keys() - committed.keys()):
        problems.append(f"{name}: generated but not committed")
    for name in sorted(committed.keys() - generated.keys()):
        problems.append(f"{name}: committed but no longer generated")
    for name in sorted(committed.keys() & generated.keys()):
        if committed[name].read_bytes() != generated[name].read_bytes():
            problems.append(f"{name}: differs at {first_difference(committed[name], generated[name])}")

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"cases: {len(problems)} of {len(committed.keys() | generated.keys())} files do not match")
        return 1
    print(f"cases: {len(committed)} files equal to the regeneration")
    return 0


if __name__ == "__main__":
    sys.exit(main())
