#!/usr/bin/env python3
"""Run a configuration's top-level bench in the four-state simulator (poppy sim), once for each
plus-argument entry of its design file, and judge each run from its exit status and its log.

A run passes only when all of these hold:
  - it ended within the design file's bench time (bench.seconds, or --seconds);
  - the simulator exited with status 0;
  - the log, read back from disk, is text (UTF-8) and not empty;
  - its last non-empty line is BENCH PASS;
  - no line of it is an error or failure message.

The last rule is needed because $error and a failed assertion do not end a four-state run: the
simulator reports them and goes on, so a run whose checker fired can still reach BENCH PASS.
The simulator writes its reports as "ERROR: FILE:LINE: text", "FATAL: ...", "file:line: error:
text" (compile and elaboration), "[ProcAssertFail] immediate assertion failed" (a failed
assertion with no action block), and, with --messages verilator, "%Error: ..."; the bench writes
"T ns ERROR text" and "BENCH FAIL: ..."; the macro models and the gate checker report through
$error and assertions. Rather than list each form, any line holding "error", "fatal", "fail" or
"assert" in any case counts as an error line. Warnings and plain reports do not.

The simulator's command comes from the environment (FOUR_STATE), as the make include sets it.
"""
import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import shlex
import signal
import subprocess
import sys
import time

ERROR_LINE = re.compile(r"error|fatal|fail|assert", re.IGNORECASE)
PASS_LINE = "BENCH PASS"
SHOWN = 3


def run_name(plusargs):
    return plusargs.replace("+", "").replace(" ", ",").replace("=", "-")


def simulate(command, cwd, log, seconds):
    """Run one simulation with its output in the log file; return (exit status or None, seconds)."""
    start = time.monotonic()
    with open(log, "wb") as out:
        process = subprocess.Popen(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT,
                                   stdin=subprocess.DEVNULL, start_new_session=True)
        try:
            code = process.wait(timeout=seconds)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = None
    return code, time.monotonic() - start


def judge(code, log, seconds):
    """Every reason the run fails (empty when it passes), and the lines to show."""
    reasons = []
    shown = []
    if code is None:
        reasons.append(f"did not end within {seconds} s")
    elif code < 0:
        reasons.append(f"ended on signal {-code}")
    elif code != 0:
        reasons.append(f"exit status {code}")
    try:
        text = log.read_bytes().decode("utf-8")
    except FileNotFoundError:
        return reasons + ["no log"], shown
    except UnicodeDecodeError as error:
        return reasons + [f"log not readable as UTF-8 (byte {error.start})"], shown
    lines = text.splitlines()
    numbered = [(number, line) for number, line in enumerate(lines, 1) if line.strip()]
    if not numbered:
        return reasons + ["empty log"], shown
    errors = [(number, line) for number, line in numbered if ERROR_LINE.search(line)]
    if errors:
        reasons.append(f"{len(errors)} error lines")
        shown += [f"error line {number}: {line.rstrip()}" for number, line in errors[:SHOWN]]
        if len(errors) > SHOWN:
            shown.append(f"error line {errors[-1][0]} (the last): {errors[-1][1].rstrip()}")
    number, last = numbered[-1]
    if last.strip() != PASS_LINE:
        reasons.append(f"last line is not {PASS_LINE}")
    shown.append(f"last line {number}: {last.rstrip()}")
    return reasons, shown


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("design", type=pathlib.Path, help="design file, its paths relative to --root")
    parser.add_argument("--name", required=True, help="the configuration's name in the report")
    parser.add_argument("--root", type=pathlib.Path, default=pathlib.Path("."),
                        help="folder that the runs start in and the design's paths start from")
    parser.add_argument("--models", nargs="+", required=True, help="macro and cell models")
    parser.add_argument("--bench", nargs="+", help="bench files in place of the design's")
    parser.add_argument("--run", action="append", help="this plus-argument entry only (repeatable)")
    parser.add_argument("--seconds", type=float, help="time a run may take, in place of the design's")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("-j", "--jobs", type=int, default=1, help="runs side by side")
    arguments = parser.parse_args()

    simulator = shlex.split(os.environ.get("FOUR_STATE", ""))
    if not simulator:
        sys.exit("four-state bench: FOUR_STATE, the simulator's command, is not set")
    root = arguments.root.resolve()
    design = json.loads((root / arguments.design).read_text())
    bench = design["bench"]
    seconds = arguments.seconds or bench.get("seconds")
    if not seconds:
        sys.exit("four-state bench: the design file gives no bench time and --seconds is not set")
    runs = arguments.run or bench["plusargs"]
    if not runs:
        sys.exit("four-state bench: no runs")
    period_ns = design["clocks"][0]["period_ns"]

    sources = [root / path for path in design["files"]]
    models = [pathlib.Path(path).resolve() for path in arguments.models]
    benches = ([pathlib.Path(path).resolve() for path in arguments.bench] if arguments.bench
               else [root / path for path in bench["files"]])
    missing = [str(path) for path in sources + models + benches if not path.is_file()]
    if missing:
        sys.exit(f"four-state bench: missing {', '.join(missing)}")
    options = [f"+define+{name}={value}" for name, value in (design.get("defines") or {}).items()]
    options += [f"+incdir+{root / path}" for path in design.get("inc", []) + bench.get("inc", [])]

    arguments.out.mkdir(parents=True, exist_ok=True)
    out = arguments.out.resolve()

    def one(plusargs):
        log = out / f"{run_name(plusargs)}.log"
        command = [*simulator, *options, *map(str, sources + models + benches), "--top", bench["top"],
                   "--seed", "1", *plusargs.split(), f"+period_ns={period_ns}"]
        (out / f"{run_name(plusargs)}.cmd").write_text(shlex.join(command) + "\n")
        code, took = simulate(command, root, log, seconds)
        reasons, shown = judge(code, log, seconds)
        return plusargs, log, took, reasons, shown

    start = time.monotonic()
    passed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        for plusargs, log, took, reasons, shown in pool.map(one, runs):
            if reasons:
                print(f"FAIL {arguments.name} {plusargs} ({took:.1f} s): {'; '.join(reasons)}")
                print(f"  log {log}")
            else:
                passed += 1
                print(f"PASS {arguments.name} {plusargs} ({took:.1f} s)")
            for line in shown if reasons else []:
                print(f"  {line}")
    print(f"four-state bench {arguments.name}: {passed} of {len(runs)} runs passed "
          f"in {time.monotonic() - start:.1f} s")
    return 0 if passed == len(runs) else 1


if __name__ == "__main__":
    sys.exit(main())
