#!/usr/bin/env python3
import argparse
import glob
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "cases"))

import demap_model as dm  # noqa: E402
import generate  # noqa: E402

BOUND = 13
CASES = ["workload", "sqpsk"]
BUILD = ROOT / "build" / "tb" / "latency"  # --build gives another
CLOCK_GATE = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"


def source_files(file_list, macro_globs=("tb/macros/*.v",)):
    listed = pathlib.Path(file_list) if file_list else ROOT / "rtl" / "files.f"
    if not listed.exists():
        raise SystemExit(f"latency: {listed} is missing")
    arguments = []
    for line in listed.read_text().splitlines():
        line = line.split("//")[0].strip()
        if not line or line.startswith("#"):
            continue
        if line.startswith(("+", "-")):
            arguments.append(line)
            continue
        path = pathlib.Path(line)
        if not path.is_absolute() and not (ROOT / path).exists():
            path = listed.parent / path
        arguments.append(str(ROOT / path))
    for pattern in macro_globs:
        found = sorted(glob.glob(str(ROOT / pattern)))
        if not found:
            raise SystemExit(f"latency: no macro models match {pattern}")
        arguments += found
    arguments.append(os.path.join(os.environ["FLOW_HOME"], CLOCK_GATE))
    return arguments + [str(ROOT / "tb" / "demap_tb.sv"), str(ROOT / "tests" / "latency" / "latency_tb.sv")]


def build(files):
    BUILD.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "4", "--top-module", "latency_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Mdir", str(BUILD / "obj")] + files
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (BUILD / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode:
        raise SystemExit(f"latency: probe build failed, see {BUILD / 'build.log'}")


def simulate(case, period_ns):
    log = BUILD / f"{case}.log"
    command = [str(BUILD / "obj" / "Vlatency_tb"), f"+test={case}", f"+latency_log={log}",
               f"+period_ns={period_ns}"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)
    lines = [line for line in result.stdout.splitlines() if not line.startswith("- ")]
    if result.returncode or not lines or lines[-1] != "BENCH PASS":
        print("\n".join(lines[-20:]))
        raise SystemExit(f"latency: the bench failed on {case}")
    return log


# LOG ANALYSIS

def read_log(path, times=None):
    accepts = []
    writes = []
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "edge" and len(fields) == 3:
            if times is not None:
                times[int(fields[1])] = float(fields[2])
        elif fields[0] == "accept" and len(fields) == 5:
            accepts.append((int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4], 16)))
        elif fields[0] == "write" and len(fields) == 6:
            writes.append((int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4], 16), int(fields[5], 16)))
        else:
            raise SystemExit(f"latency: {path}:{number}: cannot read '{line.strip()}'")
    return accepts, writes


def analyse(case, log):
    lines, _, model = generate.CASES[case]().build()
    beats = [(line[2], line[3], line[4]) for line in lines if line[0] == generate.OP_BEAT]
    accepts, writes = read_log(log)
    if [accept[1:] for accept in accepts] != beats:
        raise SystemExit(f"latency: {case}: accepted beats differ from the stimulus")
    if any(segment for segment in model.segments[1:]):
        raise SystemExit(f"latency: {case}: a case with resets cannot be mapped")

    # the k-th write of a slot's unit belongs to codeword slot + 4 k
    units = {(unit["codeword"], unit["n"]): unit for unit in model.units}
    passes = {}
    latencies = []
    for edge, bank, address, mask, data in writes:
        slot, word = divmod(address, 9)
        for field in range(5):
            if (mask >> (12 * field)) & 0xFFF != 0xFFF:
                continue
            n = 8 * (5 * word + field) + bank
            count = passes.get((slot, n), 0)
            passes[(slot, n)] = count + 1
            unit = units.get((slot + 4 * count, n))
            if unit is None:
                raise SystemExit(f"latency: {case}: edge {edge}: write of slot {slot} unit {n} matches no unit")
            value = (data >> (12 * field)) & 0xFFF
            if value != unit["word"]:
                raise SystemExit(f"latency: {case}: edge {edge}: unit {n} of codeword {slot + 4 * count} "
                                 f"written {value:03x}, expected {unit['word']:03x}")
            latencies.append((edge - accepts[unit["serial"]][0] + 1, unit))
    if len(latencies) != len(model.units):
        raise SystemExit(f"latency: {case}: {len(latencies)} units written, {len(model.units)} expected")
    return latencies, model


def last_symbol_units(latencies, case):
    # units whose second tone is in the last symbol of its packet
    lines, _, _ = generate.CASES[case]().build()
    last_beats = set()
    beats = [line for line in lines if line[0] == generate.OP_BEAT]
    for serial, line in enumerate(beats):
        following = beats[serial + 1] if serial + 1 < len(beats) else None
        if line[2] == dm.KIND_DATA and line[3] and (following is None or following[2] == dm.KIND_CONFIG):
            last_beats.add(serial)
    symbol_start = set()
    for serial in sorted(last_beats):
        start = serial
        while start > 0 and beats[start - 1][2] == dm.KIND_DATA and not beats[start - 1][3]:
            start -= 1
        symbol_start.update(range(start, serial + 1))
    return [latency for latency, unit in latencies if unit["serial"] in symbol_start]


def power_window(case, log, period_ns):
    """The workload's data symbols: from the rising edge that accepts the first data beat to the
    edge that writes the last LLR unit into the banks (a unit of the last data beat that carries
    LLRs), each widened by half a period to the falling edge outside it, so that both edges'
    activity is inside."""
    times = {}
    accepts, _ = read_log(log, times)
    latencies, _ = analyse(case, log)
    data = [serial for serial, accept in enumerate(accepts) if accept[1] == dm.KIND_DATA]
    if not data or not latencies:
        raise SystemExit(f"latency: {case}: no data beat accepted or no unit written")
    first_edge = accepts[data[0]][0]
    last_edge, last_serial = max((accepts[unit["serial"]][0] + latency - 1, unit["serial"])
                                 for latency, unit in latencies)
    for edge in (first_edge, last_edge):
        if edge not in times:
            raise SystemExit(f"latency: {case}: no time logged for edge {edge}")
    half = float(period_ns) / 2.0
    start = times[first_edge] - half
    end = times[last_edge] + half
    print(f"window {case}: first data beat (beat {data[0]}) accepted at edge {first_edge} "
          f"({times[first_edge]:.3f} ns); the last LLR unit, of beat {last_serial} (accepted at edge "
          f"{accepts[last_serial][0]}), written at edge {last_edge} ({times[last_edge]:.3f} ns)")
    print(f"window {case}: from_ns {start:.3f} to_ns {end:.3f} ({end - start:.3f} ns); "
          f"{len(accepts)} beats, {len(data)} of them data beats")


def burst_window(case, log, period_ns):
    """The bank writes of the second half of the workload's middle data symbol, where every bank
    writes in most cycles: from the edge that writes the units of the symbol's middle beat to the
    edge that writes those of its last beat (each the beat's accepting edge plus the latency that
    the probe measured), widened by half a period as the power window is."""
    times = {}
    accepts, writes = read_log(log, times)
    latencies, _ = analyse(case, log)
    latency = max(value for value, _ in latencies)
    symbols = []
    first = None
    for serial, accept in enumerate(accepts):
        if accept[1] != dm.KIND_DATA:
            continue
        if first is None:
            first = serial
        if accept[2]:
            symbols.append((first, serial))
            first = None
    if not symbols:
        raise SystemExit(f"latency: {case}: no whole data symbol")
    number = len(symbols) // 2
    low, high = symbols[number]
    start_edge = accepts[(low + high + 1) // 2][0] + latency - 1
    end_edge = accepts[high][0] + latency - 1
    for edge in (start_edge, end_edge):
        if edge not in times:
            raise SystemExit(f"latency: {case}: no time logged for edge {edge}")
    banks = {}
    for write in writes:
        banks[write[0]] = banks.get(write[0], 0) + 1
    cycles = end_edge - start_edge + 1
    full = sum(1 for edge in range(start_edge, end_edge + 1) if banks.get(edge, 0) == 8)
    half = float(period_ns) / 2.0
    print(f"burst {case}: data symbol {number} of {len(symbols)} (beats {low} to {high}), second half written "
          f"at edges {start_edge} to {end_edge}: all 8 banks write in {full} of {cycles} cycles")
    print(f"burst {case}: from_ns {times[start_edge] - half:.3f} to_ns {times[end_edge] + half:.3f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--files", help="file list of the design (file names and +define+NAME lines), "
                        "default rtl/files.f; the macro models and the clock gate's model are added")
    parser.add_argument("--build", help="build folder of the probe, default build/tb/latency")
    parser.add_argument("--macros", nargs="+", default=["tb/macros/*.v"],
                        help="the macro models: one or more globs from the project's root, default tb/macros/*.v")
    parser.add_argument("--log", nargs=2, action="append", metavar=("CASE", "LOG"),
                        help="analyse an existing probe log instead of simulating")
    parser.add_argument("--period-ns", default="0.8889")
    parser.add_argument("--window", action="store_true",
                        help="also print the power window of the workload's data symbols")
    parser.add_argument("--burst", action="store_true",
                        help="also print the window of the bank writes of the second half of the middle data symbol")
    arguments = parser.parse_args()
    if arguments.build:
        global BUILD
        BUILD = pathlib.Path(arguments.build).resolve()

    if arguments.log:
        logs = [(case, pathlib.Path(path)) for case, path in arguments.log]
    else:
        build(source_files(arguments.files, arguments.macros))
        logs = [(case, simulate(case, arguments.period_ns)) for case in CASES]

    rows = []
    worst = 0
    for case, log in logs:
        latencies, model = analyse(case, log)
        values = [latency for latency, _ in latencies]
        last = last_symbol_units(latencies, case)
        rows.append((case, len(values), min(values), max(values), max(last) if last else None))
        worst = max(worst, max(values))

    print(f"{'case':<10} {'units':>6} {'min':>4} {'max':>4} {'last symbol max':>16}")
    for case, count, low, high, last in rows:
        print(f"{case:<10} {count:>6} {low:>4} {high:>4} {last if last is not None else '-':>16}")
    print(f"latency {worst} demap edges, bound {BOUND}")
    if arguments.window:
        power_window("workload", dict(logs)["workload"], arguments.period_ns)
    if arguments.burst:
        burst_window("workload", dict(logs)["workload"], arguments.period_ns)
    if worst > BOUND:
        print("LATENCY FAIL")
        return 1
    print("LATENCY PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
