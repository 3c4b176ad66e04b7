#!/usr/bin/env python3
import argparse
import pathlib
import shutil
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# The tests find the model two folders above their own, so the copy keeps that layout.
FILES = ["model/demap_model.py", "tests/model/test_model.py", "tests/cases/generate.py"]
ROUNDING = "(llr * scale + (1 << 14)) >> 15"


def main():
    parser = argparse.ArgumentParser(description="A copy of the model whose LLR scaling rounds at the wrong bit.")
    parser.add_argument("out", type=pathlib.Path)
    arguments = parser.parse_args()

    shutil.rmtree(arguments.out, ignore_errors=True)
    for name in FILES:
        (arguments.out / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(ROOT / name, arguments.out / name)

    model = arguments.out / "model/demap_model.py"
    text = model.read_text()
    if text.count(ROUNDING) != 1:
        sys.exit("bad_model: the rounding of the LLR scaling is not where it was")
    model.write_text(text.replace(ROUNDING, "(llr * scale + (1 << 13)) >> 15"))
    print(f"bad_model: {model} rounds the scaled LLR at bit 13")


if __name__ == "__main__":
    main()
