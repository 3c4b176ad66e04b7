#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

import netlist


def fail(message):
    print(f"FAIL xcheck: {message}")
    sys.exit(1)


def rtl_sources(file_list):
    """The files of a list and its +define+NAME lines, which the simulator takes as they are."""
    sources = []
    defines = []
    for line in open(file_list):
        line = re.sub(r"//.*", "", line).strip()
        if re.fullmatch(r"\+define\+\w+", line):
            defines.append(line)
        elif line:
            sources.append(line)
    return sources, defines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="a gate-level netlist instead of the RTL")
    parser.add_argument("--rtl", default="rtl/files.f")
    parser.add_argument("--macros", nargs="+", default=["tb/macros/*.v"],
                        help="the macro models: one or more globs, default tb/macros/*.v")
    parser.add_argument("--out", default="build/own_checks/xcheck")
    args = parser.parse_args()

    command = shlex.split(os.environ.get("CHECK_SIM", ""))
    if not command:
        fail("CHECK_SIM must name the four-state simulator command (top module and sources follow it)")
    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "xcheck.sv")
    macros = []
    for pattern in args.macros:
        found = sorted(glob.glob(pattern))
        if not found:
            fail(f"no macro models match {pattern}")
        macros += found
    if args.netlist:
        design = [args.netlist]
        defines = []
        label = args.netlist
    else:
        design, defines = rtl_sources(args.rtl)
        label = "RTL of " + args.rtl
    missing = [path for path in design if not os.path.isfile(path)]
    if missing:
        fail(f"missing {' '.join(missing[:3])}")

    os.makedirs(args.out, exist_ok=True)
    try:
        models = netlist.cell_models(os.path.join(args.out, "models"))
    except netlist.NetlistError as error:
        fail(str(error))
    log_path = os.path.join(args.out, "xcheck.log")
    with open(log_path, "w") as log:
        result = subprocess.run(command + ["xcheck_tb", bench] + defines + design + macros + models,
                                stdout=log, stderr=subprocess.STDOUT)
    lines = open(log_path).read().splitlines()
    for line in lines:
        if line.startswith("xcheck:") and "unknown_cycles" not in line:
            print(line)

    counts = [int(m.group(1)) for m in (re.match(r"xcheck: unknown_cycles (\d+)$", l) for l in lines) if m]
    if len(counts) != 1:
        fail(f"the simulation ended without its count (exit {result.returncode}), see {log_path}")
    print(f"FIGURE xcheck_unknown_cycles {counts[0]}")
    if result.returncode != 0 or "XCHECK PASS" not in [line.strip() for line in lines]:
        fail(f"{label}: {counts[0]} cycles with an unknown control output, see {log_path}")
    print(f"PASS xcheck: {label}, no control output unknown after the reset pulse")


if __name__ == "__main__":
    main()
