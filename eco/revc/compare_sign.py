#!/usr/bin/env python3
import argparse
import pathlib
import sys

LLRS = 16


def signed6(value):
    return value - 64 if value & 32 else value


def compare_expected(name, old_lines, new_lines):
    if len(old_lines) != len(new_lines):
        return [f"{name}: {len(old_lines)} lines against {len(new_lines)}"], 0
    problems = []
    beats = 0
    for number, (old, new) in enumerate(zip(old_lines, new_lines), start=1):
        if old.startswith("//") or new.startswith("//"):
            if old != new:
                problems.append(f"{name}: line {number}: comment differs")
            continue
        beats += 1
        old_beat = int(old, 16)
        new_beat = int(new, 16)
        for j in range(LLRS):
            before = signed6(old_beat >> (6 * j) & 63)
            after = signed6(new_beat >> (6 * j) & 63)
            if not -31 <= before <= 31 or after != -before:
                problems.append(f"{name}: line {number} LLR {j}: revision B {before}, revision C {after}")
                break
        if len(problems) >= 5:
            break
    return problems, beats


def main():
    parser = argparse.ArgumentParser(description="Check that revision C's cases are revision B's with every LLR "
                                                 "negated and the stimulus unchanged.")
    parser.add_argument("revision_b", type=pathlib.Path)
    parser.add_argument("revision_c", type=pathlib.Path)
    arguments = parser.parse_args()

    old = {path.name: path for path in arguments.revision_b.glob("*.hex")}
    new = {path.name: path for path in arguments.revision_c.glob("*.hex")}
    if not old:
        sys.exit(f"sign: no cases in {arguments.revision_b}")

    problems = [f"{name}: only in revision B" for name in sorted(old.keys() - new.keys())]
    problems += [f"{name}: only in revision C" for name in sorted(new.keys() - old.keys())]
    beats = 0
    for name in sorted(old.keys() & new.keys()):
        if name.endswith(".stim.hex") or name.endswith(".bits.hex"):
            if old[name].read_bytes() != new[name].read_bytes():
                problems.append(f"{name}: {'stimulus differs' if name.endswith('.stim.hex') else 'bits sent differ'}")
            continue
        found, count = compare_expected(name, old[name].read_text().splitlines(),
                                        new[name].read_text().splitlines())
        problems += found
        beats += count

    for problem in problems:
        print(f"FAIL {problem}")
    if problems or beats == 0:
        print(f"sign: {len(problems)} problems in {len(old.keys() | new.keys())} files")
        return 1
    cases = sum(1 for name in old if name.endswith(".exp.hex"))
    print(f"sign: {beats} beats of {cases} cases negated LLR by LLR, stimulus and bits sent unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
