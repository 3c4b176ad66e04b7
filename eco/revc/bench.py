#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time

RUN_SECONDS = 120
VERILATOR_FLAGS = ["--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style"]


def run_name(plusargs):
    return plusargs.replace("+", "").replace(" ", ",")


# A list's +define+ lines go to Verilator as they are.
def read_list(path):
    files = []
    options = []
    for line in path.read_text().splitlines():
        line = line.split("//")[0].strip()
        if line.startswith("+"):
            options.append(line)
        elif line:
            files.append(line)
    return files, options


def build(arguments, design, out):
    if arguments.files:
        sources, defines = read_list(arguments.files)
    else:
        sources = design["files"]
        defines = [f"+define+{name}={value}" for name, value in (design.get("defines") or {}).items()]
    benches = arguments.bench or design["bench"]["files"]
    for path in sources + arguments.models + benches:
        if not pathlib.Path(path).is_file():
            sys.exit(f"bench: {path} is missing")

    objects = out / "obj"
    shutil.rmtree(objects, ignore_errors=True)
    command = [arguments.verilator, *VERILATOR_FLAGS, "-j", str(arguments.threads),
               "--top-module", design["bench"]["top"], "-Mdir", str(objects),
               *defines, *sources, *arguments.models, *benches]
    log = out / "build.log"
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except FileNotFoundError:
        sys.exit(f"bench: no Verilator, {arguments.verilator} is not on PATH")
    log.write_text(result.stdout)
    binary = objects / f"V{design['bench']['top']}"
    if result.returncode or not binary.is_file():
        print("\n".join(result.stdout.splitlines()[-20:]))
        sys.exit(f"bench: the build failed, see {log}")
    return binary


# VERDICT
# Verilator's own report lines start with "- " and are not the bench's.
def simulate(binary, plusargs, period_ns, log):
    command = [str(binary), *plusargs.split(), f"+period_ns={period_ns}"]
    start = time.monotonic()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=RUN_SECONDS)
        output, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        code = None
    log.write_text(output)
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    return code, lines, time.monotonic() - start


def passed(code, lines):
    if code is None:
        return False, f"no end after {RUN_SECONDS} s"
    if code < 0:
        return False, f"crashed with signal {-code}"
    failure = next((line for line in lines if "BENCH FAIL" in line or "%Error" in line), None)
    if failure:
        return False, failure.strip()
    if code != 0:
        return False, f"exit status {code}"
    if not lines or lines[-1].strip() != "BENCH PASS":
        return False, "no BENCH PASS at the end"
    checked = next((line for line in lines if line.startswith("checked ")), "")
    return True, checked.split(";")[0] or lines[-1]


# A run on the wrong expected values must reach the bench's own verdict, with at least one
# beat whose llr_data differs, rather than stop on a build error, a crash or, unless the verdict
# pattern allows it, the watchdog.
def failed_on_data(code, lines, verdict_pattern, mismatch_pattern):
    if code is None:
        return False, f"no end after {RUN_SECONDS} s"
    if code < 0:
        return False, f"crashed with signal {-code}"
    verdict = next((line for line in lines if re.search(verdict_pattern, line)), None)
    mismatch = next((line for line in lines if re.search(mismatch_pattern, line)), None)
    if any(line.strip() == "BENCH PASS" for line in lines):
        return False, "the bench passed"
    if not verdict or not mismatch:
        return False, (lines[-1].strip() if lines else "no output") + ", not an llr_data mismatch"
    return True, f"{mismatch.strip()} ... {verdict.strip()}"


def main():
    parser = argparse.ArgumentParser(description="Build the top-level bench in Verilator and run it once for each "
                                                 "plusargs entry of a design description, from the project's root.")
    parser.add_argument("design", type=pathlib.Path)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--files", type=pathlib.Path, help="RTL file list in place of the design's files")
    parser.add_argument("--bench", nargs="+", help="bench files in place of the design's")
    parser.add_argument("--models", nargs="*", default=[], help="macro and cell models")
    parser.add_argument("--run", action="append", help="only this plusargs entry (repeatable)")
    parser.add_argument("--expect-failure", action="store_true",
                        help="every run must fail on llr_data with the bench's own verdict")
    parser.add_argument("--verdict", default=r"BENCH FAIL: \d+ errors",
                        help="the failing verdict that --expect-failure requires (a regular expression)")
    parser.add_argument("--mismatch", default=r"ERROR codeword \d+ beat \d+: llr_data",
                        help="the error line that --expect-failure requires (a regular expression)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--verilator", default="verilator")
    arguments = parser.parse_args()

    design = json.loads(arguments.design.read_text())
    runs = design["bench"]["plusargs"]
    if arguments.run:
        unknown = [entry for entry in arguments.run if entry not in runs]
        if unknown:
            sys.exit(f"bench: {', '.join(unknown)} not among the design's runs")
        runs = arguments.run
    if not runs:
        sys.exit("bench: no runs")
    period_ns = design["clocks"][0]["period_ns"]

    arguments.out.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    binary = build(arguments, design, arguments.out)
    print(f"bench: built in {time.monotonic() - start:.1f} s")

    if arguments.expect_failure:
        def judge(code, lines):
            return failed_on_data(code, lines, arguments.verdict, arguments.mismatch)
    else:
        judge = passed
    good = 0
    for plusargs in runs:
        name = run_name(plusargs)
        log = arguments.out / f"{name}.log"
        code, lines, seconds = simulate(binary, plusargs, period_ns, log)
        ok, seen = judge(code, lines)
        label = "PASS" if ok and not arguments.expect_failure else "FAILED AS EXPECTED" if ok else "FAIL"
        print(f"{label} {name} ({seconds:.1f} s): {seen}")
        if not ok:
            print(f"  see {log}")
        good += ok

    print(f"bench: {good} of {len(runs)} runs as expected in {time.monotonic() - start:.1f} s")
    return 0 if good == len(runs) else 1


if __name__ == "__main__":
    sys.exit(main())
