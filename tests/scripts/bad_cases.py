#!/usr/bin/env python3
import argparse
import pathlib
import shutil
import sys


def copy_cases(source, folder):
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    for path in sorted(source.glob("*.hex")):
        shutil.copyfile(path, folder / path.name)
    return folder


def main():
    parser = argparse.ArgumentParser(description="Broken copies of the committed cases.")
    parser.add_argument("cases", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--case", default="cb1.exp.hex")
    parser.add_argument("--line", type=int, default=100)
    arguments = parser.parse_args()
    if not (arguments.cases / arguments.case).is_file():
        sys.exit(f"bad_cases: no case {arguments.case} in {arguments.cases}")

    # ONE HEX DIGIT CHANGED
    edited = copy_cases(arguments.cases, arguments.out / "edited")
    path = edited / arguments.case
    lines = path.read_text().split("\n")
    if len(lines) <= arguments.line or not lines[arguments.line - 1]:
        sys.exit(f"bad_cases: {arguments.case} has no line {arguments.line}")
    line = lines[arguments.line - 1]
    digit = format((int(line[-1], 16) + 1) % 16, "x")
    lines[arguments.line - 1] = line[:-1] + digit
    path.write_text("\n".join(lines))
    print(f"bad_cases: {path} line {arguments.line} ends in {digit} instead of {line[-1]}")

    # ONE CASE MISSING
    missing = copy_cases(arguments.cases, arguments.out / "missing")
    (missing / arguments.case).unlink()
    print(f"bad_cases: {missing} lacks {arguments.case}")

    # ONE CASE TOO MANY
    extra = copy_cases(arguments.cases, arguments.out / "extra")
    shutil.copyfile(extra / arguments.case, extra / f"spare_{arguments.case}")
    print(f"bad_cases: {extra} holds spare_{arguments.case}")


if __name__ == "__main__":
    main()
