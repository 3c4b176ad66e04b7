#!/usr/bin/env python3
import argparse
import importlib.util
import pathlib
import sys

OP_BEAT = 0
OP_RESET = 2
OP_HEADER = 15
KIND_IDLE = 3


def load_model(path):
    spec = importlib.util.spec_from_file_location("revision_b_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# One line is op (1 digit), argument (6), kind and last (1) and tone_data (20).
def read_stimulus(path):
    lines = []
    for text in path.read_text().splitlines():
        if text.startswith("//"):
            continue
        if len(text) != 28:
            raise ValueError(f"{path.name}: line of {len(text)} digits")
        flags = int(text[7], 16)
        lines.append((int(text[0], 16), int(text[1:7], 16), flags >> 2, (flags >> 1) & 1, int(text[8:], 16)))
    if not lines or lines[0][0] != OP_HEADER:
        raise ValueError(f"{path.name}: no header")
    return lines


def tone_bus(lines):
    return [(op, kind, last, data) if op == OP_BEAT else (op,) for op, _, kind, last, data in lines[1:]]


# Revision D must give what revision B gives for the same stimulus with its idle beats taken out.
def replay(model, lines):
    demapper = model.Demapper()
    idle = 0
    for op, _, kind, last, data in lines:
        if op == OP_BEAT and kind == KIND_IDLE:
            idle += 1
        elif op == OP_BEAT:
            demapper.beat(kind, last, data)
        elif op == OP_RESET:
            demapper.reset()
    codewords = [codeword for segment in demapper.segments for codeword in segment]
    return [f"{beat:024x}" for codeword in codewords for beat in codeword], len(codewords), idle


def main():
    parser = argparse.ArgumentParser(description="Check revision D's cases against revision B's model: the same "
                                                 "tone bus as revision B's cases, and the expected LLRs of the "
                                                 "stimulus without its idle beats.")
    parser.add_argument("model", type=pathlib.Path, help="revision B's model")
    parser.add_argument("revision_b", type=pathlib.Path, help="revision B's cases")
    parser.add_argument("revision_d", type=pathlib.Path, help="revision D's cases")
    arguments = parser.parse_args()

    model = load_model(arguments.model)
    old = {path.name[:-len(".stim.hex")] for path in arguments.revision_b.glob("*.stim.hex")}
    new = {path.name[:-len(".stim.hex")] for path in arguments.revision_d.glob("*.stim.hex")}
    if not new:
        sys.exit(f"idle: no cases in {arguments.revision_d}")

    problems = [f"{name}: only in revision B" for name in sorted(old - new)]
    idle_total = 0
    changed = []
    for name in sorted(new):
        try:
            lines = read_stimulus(arguments.revision_d / f"{name}.stim.hex")
            if name in old and tone_bus(lines) != tone_bus(read_stimulus(arguments.revision_b / f"{name}.stim.hex")):
                problems.append(f"{name}: the tone bus differs from revision B's")
            expected, count, idle = replay(model, lines)
        except (ValueError, KeyError, AssertionError) as error:
            problems.append(f"{name}: {error}")
            continue

        written = [text for text in (arguments.revision_d / f"{name}.exp.hex").read_text().splitlines()
                   if not text.startswith("//")]
        if count != lines[0][4] & 0xFFFF:
            problems.append(f"{name}: header expects {lines[0][4] & 0xFFFF} codewords, revision B gives {count}")
        if written != expected:
            line = next((n for n, (a, b) in enumerate(zip(written, expected), start=2) if a != b),
                        min(len(written), len(expected)) + 2)
            problems.append(f"{name}.exp.hex: differs at line {line} from revision B without idle beats "
                            f"({len(written)} beats against {len(expected)})")
        idle_total += idle
        if name in old:
            before = (arguments.revision_b / f"{name}.exp.hex").read_bytes()
            if before != (arguments.revision_d / f"{name}.exp.hex").read_bytes():
                changed.append(name)
        print(f"idle: {name}: {idle} idle beats, {count} codewords"
              + (", new" if name not in old else ", expected LLRs changed" if name in changed else ""))

    for problem in problems:
        print(f"FAIL {problem}")
    if problems or idle_total == 0:
        print(f"idle: {len(problems)} problems, {idle_total} idle beats in {len(new)} cases")
        return 1
    print(f"idle: {len(new)} cases equal revision B's model without their {idle_total} idle beats; "
          f"expected LLRs changed in {', '.join(changed) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
