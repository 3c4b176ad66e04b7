#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
RTL = ROOT / "rtl"
MACROS = ROOT / "tb" / "macros"
UNIT = ROOT / "tests" / "unit" / "lane"

BENCHES = {
    "tb_demap_mrc_lane": [RTL / "demap_mrc_lane.v", RTL / "demap_clock_gate.v", "cells"],
    "tb_demap_joint": [RTL / "demap_joint.v", RTL / "demap_clock_gate.v", "cells"],
    "tb_demap_clock_gate": [RTL / "demap_clock_gate.v", "cells"],
    "tb_demap_sync": [RTL / "demap_sync.v", "cells"],
    "tb_demap_sram_256x32": [RTL / "demap_sram_256x32.v", MACROS / "fakeram7_256x32.v"],
    "tb_demap_sram_128x64": [RTL / "demap_sram_128x64.v", MACROS / "fakeram7_128x64.v"],
    "tb_demap_sram_64x64": [RTL / "demap_sram_64x64.v", MACROS / "fakeregfile_64x64.v"],
}

SIMULATORS = ["verilator", "four-state", "both"]

# The kit's cell models carry specify blocks, which Verilator does not run.
VERILATOR_FLAGS = ["--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-SPECIFYIGN",
                   "-Wno-WIDTHEXPAND", "-Wno-WIDTHTRUNC", "-Wno-TIMESCALEMOD"]


def cell_models():
    flow = os.environ.get("FLOW_HOME")
    if not flow:
        sys.exit("FLOW_HOME is not set, so the kit's cell models cannot be found")
    path = Path(flow) / "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    if not path.is_file():
        sys.exit(f"missing kit cell models: {path}")
    return path


def file_list(bench, build):
    sources = []
    for item in BENCHES[bench]:
        sources.append(cell_models() if item == "cells" else item)
    sources.append(UNIT / f"{bench}.sv")
    listing = build / f"{bench}.f"
    listing.write_text("".join(f"{path}\n" for path in sources))
    return listing


def run(command, log):
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log.write_text(result.stdout)
    return result.returncode, result.stdout


def verdict(bench, code, output, expect_pass):
    passed = code == 0 and re.search(rf"^PASS {bench}$", output, re.M) is not None
    failed = code != 0 and re.search(rf"FAIL {bench}", output) is not None
    lines = output.splitlines()
    summary = next((line.strip() for line in lines if "FAIL" in line), "")
    summary = summary or next((line.strip() for line in lines if line.startswith("checked ")), "")
    if expect_pass:
        return passed, summary
    return failed, summary


def verilator_runs(bench, build, seeds, threads, verilator):
    listing = file_list(bench, build)
    folder = build / f"verilator_{bench}"
    command = [verilator, *VERILATOR_FLAGS, "-j", str(threads), "--top-module", bench,
               "-Mdir", str(folder), "-f", str(listing)]
    code, output = run(command, build / f"verilator_{bench}_build.log")
    if code != 0:
        return [("verilator", "build", False, output.strip().splitlines()[-1] if output.strip() else "no output")]
    results = []
    binary = folder / f"V{bench}"
    for seed in seeds:
        code, output = run([str(binary), f"+verilator+seed+{seed}", f"+seed={seed}"],
                           build / f"verilator_{bench}_{seed}.log")
        ok, summary = verdict(bench, code, output, True)
        results.append(("verilator", f"seed {seed}", ok, summary))
    # A bench that still passes with its expected values corrupted checks nothing.
    code, output = run([str(binary), f"+verilator+seed+{seeds[0]}", f"+seed={seeds[0]}", "+wrong_expected"],
                       build / f"verilator_{bench}_wrong.log")
    ok, summary = verdict(bench, code, output, False)
    results.append(("verilator", "wrong expectation fails", ok, summary))
    return results


def four_state_runs(bench, build, seeds, command):
    listing = file_list(bench, build)
    base = [*command, "-f", str(listing), "--top", bench]
    results = []
    for seed in seeds:
        code, output = run([*base, f"+seed={seed}"], build / f"four_state_{bench}_{seed}.log")
        ok, summary = verdict(bench, code, output, True)
        results.append(("4-state", f"seed {seed}", ok, summary))
    code, output = run([*base, f"+seed={seeds[0]}", "+wrong_expected"], build / f"four_state_{bench}_wrong.log")
    ok, summary = verdict(bench, code, output, False)
    results.append(("4-state", "wrong expectation fails", ok, summary))
    return results


def main():
    parser = argparse.ArgumentParser(description="Unit benches of the lane units in both simulators.")
    parser.add_argument("--build", default=str(ROOT / "build" / "rtl_lane" / "unit"))
    parser.add_argument("--seeds", default="1,2", help="comma-separated seeds")
    parser.add_argument("--simulator", choices=SIMULATORS, default=os.environ.get("UNIT_SIMULATOR", "both"),
                        help="default: $UNIT_SIMULATOR, else both")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("benches", nargs="*", help="bench names (default: all)")
    args = parser.parse_args()

    if args.simulator not in SIMULATORS:
        sys.exit(f"UNIT_SIMULATOR must be one of {', '.join(SIMULATORS)}, not {args.simulator}")

    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    seeds = [int(seed) for seed in args.seeds.split(",")]
    benches = args.benches or list(BENCHES)
    unknown = [bench for bench in benches if bench not in BENCHES]
    if unknown:
        sys.exit(f"unknown bench: {', '.join(unknown)}")

    verilator = None
    if args.simulator in ("verilator", "both"):
        verilator = os.environ.get("VERILATOR", "verilator")
        if not shutil.which(verilator):
            sys.exit(f"no Verilator: {verilator} is not on PATH")
    four_state = None
    if args.simulator in ("four-state", "both"):
        if not os.environ.get("FOUR_STATE"):
            sys.exit("FOUR_STATE must name the four-state simulator's run command")
        four_state = shlex.split(os.environ["FOUR_STATE"])
        if not shutil.which(four_state[0]):
            sys.exit(f"no four-state simulator: {four_state[0]} is not on PATH")

    passes = 0
    failures = 0
    for bench in benches:
        results = []
        if verilator:
            results += verilator_runs(bench, build, seeds, args.threads, verilator)
        if four_state:
            results += four_state_runs(bench, build, seeds, four_state)
        for simulator, run_name, ok, summary in results:
            passes += ok
            failures += not ok
            print(f"{'ok  ' if ok else 'FAIL'} {bench:24} {simulator:9} {run_name:24} {summary}")
    print(f"lane benches: {passes} passed, {failures} failed")
    return 1 if failures or not passes else 0


if __name__ == "__main__":
    sys.exit(main())
