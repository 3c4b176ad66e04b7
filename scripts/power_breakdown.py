#!/usr/bin/env python3
"""Groups a sign-off run's workload power by unit and by kind, from its per-instance table.

Reads RUN/report.json (the power figures) and RUN/power/instances.tsv (instance, cell, internal,
switching and leakage power in W, and their total), and the configuration's fixed power of each
macro ([power] macro_mw, added once a macro by the sign-off). The table's total plus those fixed
figures must agree with the run's power_mw within 1%, and its internal, switching and leakage
sums with the run's own, or the script fails; so does a table it cannot read whole.
"""
import argparse
import csv
import json
import os
import re
import sys
import tomllib

MACRO_MASTERS = ("fakeram7_256x32", "fakeram_256x64", "fakeram7_128x64", "fakeregfile_64x64")
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE = 0.01


class BreakdownError(Exception):
    pass


def fail(message):
    print(f"FAIL power_breakdown: {message}")
    sys.exit(1)


def macro_power(config):
    """The [power] macro_mw of a configuration and the files it includes, by master."""
    found = {}
    pending = [config]
    seen = set()
    while pending:
        path = pending.pop()
        if path in seen:
            continue
        seen.add(path)
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
        includes = data.get("include", [])
        pending.extend([includes] if isinstance(includes, str) else includes)
        for master, value in data.get("power", {}).get("macro_mw", {}).items():
            found[master] = float(value)
    return found


def read_table(path):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            raise BreakdownError(f"{path}: header {header} is not {COLUMNS}")
        for number, fields in enumerate(reader, 2):
            if len(fields) != len(COLUMNS):
                raise BreakdownError(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise BreakdownError(f"{path}:{number}: a power that is not a number: {fields[2:]}")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise BreakdownError(f"{path}:{number}: parts do not add up to the total")
            rows.append((fields[0], fields[1], internal, switching, leakage))
    if not rows:
        raise BreakdownError(f"{path}: no instance")
    return rows


# GROUPS

def unit_of(instance, cell):
    if instance.startswith(("clkbuf_", "macro_clkbuf", "clkload")):
        return "clock tree"
    if instance.startswith("hold"):
        return "hold buffers"
    if instance.startswith("spare"):
        return "spare cells"
    if "." not in instance:
        return "top level (fillers, taps, ties, port and repair buffers)"
    parts = instance.split(".")
    first = re.sub(r"\[\d+\]$", "", parts[0])
    if first == "u_deint" and len(parts) > 2:
        second = re.sub(r"\[\d+\]$", "", parts[1])
        return f"u_deint.{second}"
    return first


def kind_of(instance, cell):
    if cell in MACRO_MASTERS:
        return "macros"
    if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "taps and fillers"
    if cell.startswith("ICG"):
        if re.search(r"\.u_(write_|read_)?clock_gate\.", instance):
            return "macro clock gates"
        return "register clock gates"
    if instance.startswith(("clkbuf_", "macro_clkbuf", "clkload")):
        return "clock tree buffers"
    if instance.startswith("hold"):
        return "hold buffers"
    if instance.startswith("spare"):
        return "spare cells"
    if cell.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC")):
        return "registers"
    return "combinational and repair"


def threshold_of(cell):
    if cell in MACRO_MASTERS:
        return "macros"
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    if not match:
        raise BreakdownError(f"cell {cell} has no threshold-voltage suffix")
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)]


def add(groups, key, values):
    entry = groups.setdefault(key, [0, 0.0, 0.0, 0.0])
    entry[0] += 1
    for index, value in enumerate(values, 1):
        entry[index] += value


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(f"{text:<{width}}" for text, width in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(f"{text:<{width}}" if index == 0 else f"{text:>{width}}"
                               for index, (text, width) in enumerate(zip(row, widths))))
    lines += [rule, ""]
    return lines


def mw(value):
    return f"{value * 1000:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", help="a sign-off run's folder, such as build/signoff/demap-compact")
    parser.add_argument("--config", required=True, help="the run's configuration, for its macros' fixed power")
    parser.add_argument("--title", default=None)
    parser.add_argument("-o", "--output", help="write the tables here as reStructuredText")
    args = parser.parse_args()

    try:
        with open(os.path.join(args.run, "report.json")) as handle:
            figures = json.load(handle)["figures"]
        wanted = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw",
                  "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "workload_ns",
                  "workload_energy_nj"]
        missing = [name for name in wanted if not isinstance(figures.get(name), (int, float))]
        if missing:
            raise BreakdownError(f"the run's report has no {', '.join(missing)}")
        rows = read_table(os.path.join(args.run, "power", "instances.tsv"))
        fixed = macro_power(args.config)
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError, BreakdownError) as error:
        fail(f"{type(error).__name__}: {error}")

    units, kinds, thresholds, macros = {}, {}, {}, {}
    totals = [0.0, 0.0, 0.0]
    fixed_total = 0.0
    try:
        for instance, cell, internal, switching, leakage in rows:
            values = (internal, switching, leakage)
            for index, value in enumerate(values):
                totals[index] += value
            add(units, unit_of(instance, cell), values)
            add(kinds, kind_of(instance, cell), values)
            entry = thresholds.setdefault(threshold_of(cell), [0, 0.0])
            entry[0] += 1
            entry[1] += leakage
            if cell in MACRO_MASTERS:
                if cell not in fixed:
                    raise BreakdownError(f"the configuration gives no macro_mw for {cell}")
                macros[instance] = (cell, internal, switching, leakage, fixed[cell] / 1000.0)
                fixed_total += fixed[cell] / 1000.0
    except BreakdownError as error:
        fail(str(error))

    table_total = sum(totals) + fixed_total
    reported = figures["power_mw"] / 1000.0
    checks = [("power_mw", table_total, reported),
              ("internal_power_mw", totals[0], figures["internal_power_mw"] / 1000.0),
              ("switching_power_mw", totals[1], figures["switching_power_mw"] / 1000.0),
              ("leakage_power_mw", totals[2], figures["leakage_power_mw"] / 1000.0)]
    off = [f"{name}: table {mw(ours)} mW, run {mw(theirs)} mW" for name, ours, theirs in checks
           if abs(ours - theirs) > TOLERANCE * abs(theirs)]

    title = args.title or os.path.basename(os.path.normpath(args.run))
    lines = [f"Power of {title}: {figures['power_mw']:.2f} mW "
             f"({figures['workload_energy_nj']:.1f} nJ over {figures['workload_ns']:.1f} ns); the table's "
             f"{len(rows)} instances give {mw(sum(totals))} mW, and the macros' fixed figures "
             f"{mw(fixed_total)} mW. Generated by scripts/power_breakdown.py from {args.run}.", ""]
    header = ["group", "instances", "internal mW", "switching mW", "leakage mW", "total mW"]

    def rows_of(groups):
        ordered = sorted(groups.items(), key=lambda item: -(item[1][1] + item[1][2] + item[1][3]))
        return [[name, str(count), mw(a), mw(b), mw(c), mw(a + b + c)] for name, (count, a, b, c) in ordered]

    lines += table("By unit (the macros inside their units; their fixed figures not included)", header,
                   rows_of(units))
    lines += table("By kind", header, rows_of(kinds))
    macro_rows = [[name, cell, mw(a), mw(b), mw(c), mw(d), mw(a + b + c + d)]
                  for name, (cell, a, b, c, d) in sorted(macros.items())]
    lines += table("Each macro: internal power is that of its clock pins' edges and its accesses",
                   ["macro", "master", "internal mW", "switching mW", "leakage mW", "fixed mW", "total mW"],
                   macro_rows)
    lines += table("Leakage by threshold voltage", ["cells", "instances", "leakage mW"],
                   [[name, str(count), mw(value)] for name, (count, value) in sorted(thresholds.items())])
    lines += table("The run's own figures", ["figure", "value"],
                   [[name, f"{figures[name]:.3f}"] for name in wanted])
    text = "\n".join(lines)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    print(text)
    if off:
        fail("the table does not add up to the run's figures within 1%: " + "; ".join(off))
    print(f"PASS power_breakdown: table and fixed macro power {mw(table_total)} mW against the run's "
          f"{figures['power_mw']:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
