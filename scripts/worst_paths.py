#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

STAGE = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)(?:\s+\((\S+)\))?\s*$")
CLOCK_EDGE = re.compile(r"^\s+-?[\d.]+\s+-?[\d.]+\s+clock (\S+) \((rise|fall) edge\)")

# The worst path of each group, as the sign-off's timing reports list them.
SELECTION = [
    ("func", "SS", "setup", "demap_clk"),
    ("func", "SS", "setup", "dec_clk"),
    ("func", "FF", "hold", "demap_clk"),
    ("func", "FF", "hold", "dec_clk"),
    ("shift", "SS", "setup", None),
    ("shift", "FF", "hold", None),
]


def fail(message):
    sys.exit(f"worst_paths: {message}")


def read_paths(path):
    if not path.is_file():
        fail(f"missing report {path}")
    text = path.read_text()
    blocks = re.split(r"\n(?=Startpoint: )", text)
    paths = []
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        lines = block.split("\n")
        start = lines[0].split()[1]
        end = next((line.split()[1] for line in lines if line.startswith("Endpoint: ")), None)
        group = next((line.split(": ", 1)[1] for line in lines if line.startswith("Path Group: ")), None)
        slack = next((float(line.split()[0]) for line in lines if line.strip().endswith(("slack (MET)", "slack (VIOLATED)"))), None)
        if None in (end, group, slack):
            fail(f"unread path from {start} in {path}")
        paths.append(parse_stages(lines, start, end, group, slack, path))
    if not paths:
        fail(f"no path in {path}")
    return paths


def parse_stages(lines, start, end, group, slack, path):
    arrival_end = next(i for i, line in enumerate(lines) if "data arrival time" in line)
    clocks = [CLOCK_EDGE.match(line).group(1) for line in lines if CLOCK_EDGE.match(line)]
    launch = capture = None
    end_pin = end
    stages = []
    previous_time = None
    for line in lines[:arrival_end]:
        match = STAGE.match(line)
        if not match:
            continue
        delay, time, _, pin, cell = match.groups()
        if pin == start or pin.startswith(start + "/"):
            if launch is None:
                launch = float(time)
            previous_time = float(time)
            if pin.endswith("/CLK"):
                continue
        if pin.startswith(end + "/"):
            end_pin = pin
        elif launch is not None and cell and cell not in ("in", "out"):
            stages.append((float(delay), pin.rsplit("/", 1)[0], cell))
        previous_time = float(time)
    for line in lines[arrival_end:]:
        match = STAGE.match(line)
        if match and match.group(4).startswith(end + "/"):
            capture = float(match.group(2))
    if launch is None or previous_time is None:
        fail(f"no data path from {start} in {path}")
    return {
        "start": start, "end": end_pin, "group": group, "slack": slack,
        "clocks": clocks, "launch": launch, "capture": capture,
        "arrival": previous_time, "stages": stages,
    }


def describe(path, count):
    largest = sorted(path["stages"], key=lambda stage: -stage[0])[:count]
    return ", ".join(f"{cell} {delay * 1000:.1f}" for delay, _, cell in largest)


def worst_row(table, kind, check, pattern, field):
    """The worst row of a corner's endpoint table whose end (field 5) or start (field 6) matches,
    and how many matched."""
    if not table.is_file():
        fail(f"missing table {table}")
    found = []
    for number, line in enumerate(table.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != kind or fields[2] != check:
            continue
        if len(fields) != 7:
            fail(f"{table}:{number}: unread slack row")
        if pattern.search(fields[field]):
            found.append((float(fields[4]), fields[5], fields[6]))
    if not found:
        fail(f"no {'end' if field == 5 else 'start'} matches {pattern.pattern} in {table}")
    return min(found), len(found)


def worst_gate(table, kind, check, corner, pattern):
    """The worst clock-gate enable of a corner's endpoint table, as a row of the excerpt: its
    start, end and slack, the rest given by the path reports alone."""
    (slack, end, start), count = worst_row(table, kind, check, pattern, 5)
    return [f"func {corner} {check}, clock-gate enable ({count} gates)", "-", start, end,
            f"{slack * 1000:+.1f}", "-", "-", "-", "-"]


def worst_start(table, kind, check, corner, label, pattern):
    """The worst endpoint of the paths from the starts that match, as a row of the excerpt."""
    (slack, end, start), count = worst_row(table, kind, check, pattern, 6)
    return [f"func {corner} {check}, {label} ({count} ends)", "-", start, end,
            f"{slack * 1000:+.1f}", "-", "-", "-", "-"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir", type=Path, help="the sign-off's log folder of one variant")
    parser.add_argument("--title", required=True)
    parser.add_argument("--stages", type=int, default=3)
    parser.add_argument("-o", "--output", type=Path, required=True)
    parser.add_argument("--gates", help="also the worst enable of the clock gates whose enable pins match this "
                        "regular expression, setup at SS and hold at FF, from the sign-off's endpoint tables")
    parser.add_argument("--starts", action="append", default=[], metavar="LABEL=REGEX",
                        help="also the worst path from the starts that match, setup at SS and hold at FF, "
                        "from the sign-off's endpoint tables")
    args = parser.parse_args()

    rows = []
    for mode, corner, check, group in SELECTION:
        report = args.signoff_dir / "timing" / mode / corner / f"{check}.rpt"
        paths = read_paths(report)
        chosen = [path for path in paths if group is None or path["group"] == group]
        if group is None:
            chosen = [path for path in chosen if path["group"] != "path delay"]
        if not chosen:
            fail(f"no {group or 'clock'} path in {report}")
        worst = min(chosen, key=lambda path: path["slack"])
        capture = "-" if worst["capture"] is None else f"{worst['capture'] * 1000:.1f}"
        rows.append([
            f"{mode} {corner} {check}", worst["group"], worst["start"], worst["end"],
            f"{worst['slack'] * 1000:+.1f}", f"{worst['launch'] * 1000:.1f}", capture,
            str(len(worst["stages"])), describe(worst, args.stages),
        ])

    if args.gates:
        for corner, kind, check in (("SS", "max", "setup"), ("FF", "min", "hold")):
            rows.append(worst_gate(args.signoff_dir / "timing" / "func" / corner / "sta.tsv", kind, check,
                                   corner, re.compile(args.gates)))

    for entry in args.starts:
        label, separator, expression = entry.partition("=")
        if not separator or not label or not expression:
            fail(f"--starts takes LABEL=REGEX, not {entry}")
        for corner, kind, check in (("SS", "max", "setup"), ("FF", "min", "hold")):
            rows.append(worst_start(args.signoff_dir / "timing" / "func" / corner / "sta.tsv", kind, check,
                                    corner, label, re.compile(expression)))

    header = ["check", "clock", "start", "end", "slack (ps)", "launch clock (ps)",
              "capture clock (ps)", "stages", f"largest {args.stages} stages (ps)"]
    text = [f".. Generated by scripts/worst_paths.py from the sign-off's timing reports; not edited by hand.", ""]
    text += [args.title, "-" * len(args.title), ""]
    text += [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        text.append("   * - " + row[0].replace("*", "\\*"))
        text += ["     - " + cell.replace("*", "\\*") for cell in row[1:]]
    args.output.write_text("\n".join(text) + "\n")
    for row in rows:
        print("worst_paths: " + " | ".join(row[:5]))


if __name__ == "__main__":
    main()
