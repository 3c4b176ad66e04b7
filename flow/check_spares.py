#!/usr/bin/env python3
import argparse
import glob
import math
import os
import re
import sys
from collections import Counter, defaultdict

from check_layout import Report
from check_layout_revb import read_components

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import netlist  # noqa: E402
import scan_shift  # noqa: E402
from compare_routing import DefError, DefFile  # noqa: E402

# TARGETS
COVERAGE_LIMIT_UM = 15.0
FLAVOR = "_ASAP7_75t_R"
CLOCKS = ("demap_clk", "dec_clk")
PLAN_SETTINGS = ("spare_pitch", "spare_lower_row", "spare_upper_row")

SPARE_NAME = re.compile(r"^spare_c(\d+)r(\d+)_([a-z]\w*)$")
TIE = ("TIELO", "TIEHI")
CLOCK_GATE = "ICG"
SEQUENTIAL = scan_shift.SEQUENTIAL
MAX_STAGES = 64
# The map gives the database's names for orientations, the DEF its own.
DEF_ORIENT = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FW", "MX": "FS", "MXR90": "FE"}


class InputError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def listed(items, limit=4):
    return "; ".join(items[:limit]) + (f" and {len(items) - limit} more" if len(items) > limit else "")


# PLAN
def tcl_word(text, at, what):
    if at >= len(text):
        raise InputError(f"{what} has no value")
    if text[at] == "{":
        depth = 0
        for index in range(at, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    return text[at + 1:index], index + 1
        raise InputError(f"unbalanced braces in {what}")
    found = re.compile(r"[^\s;{}\[\]$\\\"]+").match(text, at)
    if not found:
        raise InputError(f"{what} is no plain word")
    return found.group(0), found.end()


def tcl_list(text, what):
    items = []
    at = 0
    while True:
        while at < len(text) and text[at].isspace():
            at += 1
        if at == len(text):
            return items
        word, at = tcl_word(text, at, what)
        items.append(word)


def read_plan(paths):
    """The plan's settings from the settings files in the order the layout reads them: each file
    sets a name at most once, a later file's value replaces an earlier one's, and some file must
    set every name."""
    if isinstance(paths, str):
        paths = [paths]
    values = {}
    for path in paths:
        text = open(path).read()
        for name in PLAN_SETTINGS:
            found = list(re.finditer(rf"^set {name}[ \t]+", text, re.M))
            if len(found) > 1:
                raise InputError(f"{path} sets {name} {len(found)} times, not once")
            if not found:
                continue
            value, end = tcl_word(text, found[0].end(), f"{name} of {path}")
            line_end = text.find("\n", end)
            rest = text[end:] if line_end < 0 else text[end:line_end]
            if not re.fullmatch(r"\s*(;#.*)?", rest):
                raise InputError(f"{name} of {path} is followed by '{rest.strip()}'")
            values[name] = value
    path = ", ".join(paths)
    for name in PLAN_SETTINGS:
        if name not in values:
            raise InputError(f"{path} sets {name} 0 times, not once")

    try:
        pitch = float(values["spare_pitch"])
    except ValueError:
        raise InputError(f"spare_pitch of {path} is '{values['spare_pitch']}', not a number")
    if not pitch > 0:
        raise InputError(f"spare_pitch of {path} is {pitch:g}")

    rows = []
    for name in ("spare_lower_row", "spare_upper_row"):
        row = []
        for item in tcl_list(values[name], name):
            parts = tcl_list(item, name)
            if len(parts) != 2 or not re.fullmatch(r"[a-z]\w*", parts[0]) or not re.fullmatch(r"[A-Z]\w*", parts[1]):
                raise InputError(f"{name} of {path} holds '{item}', not a suffix and a cell")
            row.append((parts[0], parts[1] + FLAVOR))
        if sum(1 for _, cell in row if cell.startswith(TIE)) != 1:
            raise InputError(f"{name} of {path} does not hold exactly one tie cell")
        rows.append(row)
    suffixes = [suffix for row in rows for suffix, _ in row]
    if len(set(suffixes)) != len(suffixes):
        raise InputError(f"the rows of {path} repeat a suffix")
    return pitch, rows


# INSERTION MAP
def read_map(path, units):
    entries = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 7:
            raise InputError(f"{path}:{number}: {len(fields)} fields, not name, cell, x, y, orientation, group, clock")
        name, cell, x, y, orient, group, clock = fields
        if not re.fullmatch(r"-?\d+\.\d+", x) or not re.fullmatch(r"-?\d+\.\d+", y):
            raise InputError(f"{path}:{number}: place '{x} {y}' is not in um")
        if orient not in DEF_ORIENT:
            raise InputError(f"{path}:{number}: orientation {orient}")
        found = SPARE_NAME.match(name)
        if not found or group != f"spare_c{found.group(1)}r{found.group(2)}":
            raise InputError(f"{path}:{number}: {name} is no spare of group {group}")
        if clock not in CLOCKS:
            raise InputError(f"{path}:{number}: clock {clock}")
        if name in entries:
            raise InputError(f"{path}:{number}: {name} a second time")
        entries[name] = {"cell": cell, "x": round(float(x) * units), "y": round(float(y) * units),
                         "orient": DEF_ORIENT[orient], "group": group, "clock": clock}
    if not entries:
        raise InputError(f"{path} lists no spare")
    return entries


# LAYOUT
def read_masters(folder):
    masters = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.lef"))):
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            kind = re.search(r"^\s*CLASS (\w+)(?: (\w+))? ;", body, re.M)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if name not in masters and kind and size:
                masters[name] = {"class": kind.group(1), "subclass": kind.group(2),
                                 "size": (float(size.group(1)), float(size.group(2)))}
    if not masters:
        raise InputError(f"no LEF macro in {folder}")
    return masters


def read_rows(path, units):
    """The box of the DEF's rows, as the database takes the core, and the row height, in DEF units."""
    rows = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if re.match(r"(COMPONENTS|PINS|NETS) \d+ ;", line):
                break
            if not line.startswith("ROW "):
                continue
            found = re.fullmatch(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0 ;", line.strip())
            if not found:
                raise InputError(f"{path}:{number}: a ROW other than one horizontal row")
            rows.append((found.group(1), *(int(v) for v in found.groups()[1:])))
    if not rows:
        raise InputError(f"{path} has no ROW")
    sites = {row[0] for row in rows}
    if len(sites) != 1:
        raise InputError(f"{path} has rows of {len(sites)} sites")
    height = round(netlist.site_size(sites.pop())[1] * units)
    core = (min(r[1] for r in rows), min(r[2] for r in rows),
            max(r[1] + r[3] * r[4] for r in rows), max(r[2] for r in rows) + height)
    return core, height


def read_nets(def_file):
    """Each net's connections as (instance or PIN, pin), names unescaped."""
    nets = {}
    for statement in def_file.statements("NETS"):
        statement.take("-")
        name = unescape(statement.take())
        terms = []
        while statement.peek() == "(":
            statement.take("(")
            owner = statement.take()
            pin = statement.take()
            if statement.peek() == "+" and statement.peek(1) == "SYNTHESIZED":
                statement.take()
                statement.take()
            statement.take(")")
            terms.append(("PIN" if owner == "PIN" else unescape(owner), unescape(pin)))
        if statement.peek() not in ("+", ";"):
            raise statement.error("expected a connection, '+' or ';'")
        if name in nets:
            raise statement.error(f"net {name} twice")
        nets[name] = terms
    return nets


def netlist_terms(graph):
    """Each net of the netlist with its connections, written as the DEF writes them."""
    module = graph.module
    terms = defaultdict(set)
    for name, (master, pins) in module.instances.items():
        for pin, bits in pins.items():
            if graph.directions[master][pin][1] in ("POWER", "GROUND"):
                continue
            for bit in bits:
                terms[module.root(bit)].add((name, pin))
    for bit in module.ports:
        terms[module.root(bit)].add(("PIN", bit))
    return terms


# GRID
def tcl_round(value):
    return math.floor(value + 0.5) if value >= 0 else -math.floor(-value + 0.5)


def grid(core, pitch, units):
    """Columns, rows, steps in um and the point of each (column, row) in DEF units, as the insertion
    stage computes them."""
    x0, y0 = core[0] / units, core[1] / units
    width, height = core[2] / units - x0, core[3] / units - y0
    columns = int(math.ceil(width / pitch - 1e-9))
    rows = int(math.ceil(height / pitch - 1e-9))
    step_x, step_y = width / columns, height / rows
    points = {(column, row): (tcl_round((x0 + (column + 0.5) * step_x) * units),
                              tcl_round((y0 + (row + 0.5) * step_y) * units))
              for column in range(columns) for row in range(rows)}
    return columns, rows, step_x, step_y, points


# CHECKS
def check_groups(report, spares, spare_map, plan_rows):
    plan = {suffix: cell for row in plan_rows for suffix, cell in row}
    faults = []
    odd = sorted(name for name in spares if not SPARE_NAME.match(name))
    if odd:
        faults.append(f"{len(odd)} spare names outside the plan's pattern, such as {odd[0]}")
    layout_groups = defaultdict(dict)
    for name, (master, _) in spares.items():
        found = SPARE_NAME.match(name)
        if found:
            layout_groups[f"spare_c{found.group(1)}r{found.group(2)}"][found.group(3)] = master
    map_groups = defaultdict(dict)
    for name, entry in spare_map.items():
        map_groups[entry["group"]][SPARE_NAME.match(name).group(3)] = entry["cell"]

    for group in sorted(set(map_groups) - set(layout_groups)):
        faults.append(f"{group} of the map is missing")
    for group in sorted(set(layout_groups) - set(map_groups)):
        faults.append(f"{group} is not in the map")
    for source, groups in (("", layout_groups), ("map's ", map_groups)):
        for group, members in sorted(groups.items()):
            missing = sorted(set(plan) - set(members))
            extra = sorted(set(members) - set(plan))
            wrong = sorted(f"{suffix} is {members[suffix]}" for suffix in set(plan) & set(members)
                           if members[suffix] != plan[suffix])
            if missing or extra or wrong:
                faults.append(f"{source}{group}: " + ", ".join(
                    ([f"no {' '.join(missing)}"] if missing else []) + ([f"added {' '.join(extra)}"] if extra else [])
                    + wrong))
    mix = Counter(spares[name][0] for name in spares)
    print("spare cells: " + ", ".join(f"{count} {cell}" for cell, count in sorted(mix.items())))
    print(f"FIGURE spare_groups {len(layout_groups)}")
    print(f"FIGURE spare_cells {len(spares)}")
    lower, upper = plan_rows
    report.check("spare groups", not faults and bool(layout_groups),
                 f"{len(layout_groups)} groups of {len(spares)} cells against the map's {len(map_groups)} and the "
                 f"plan's {len(lower)} + {len(upper)} cells a group"
                 + (": " + listed(faults) if faults else ""))


def group_boxes(spares, masters, units):
    boxes = {}
    for name, (master, place) in spares.items():
        found = SPARE_NAME.match(name)
        if not found or place is None or master not in masters:
            continue
        group = f"spare_c{found.group(1)}r{found.group(2)}"
        width, height = (round(v * units) for v in masters[master]["size"])
        x, y = place[1], place[2]
        box = boxes.get(group, (x, y, x + width, y + height))
        boxes[group] = (min(box[0], x), min(box[1], y), max(box[2], x + width), max(box[3], y + height))
    return {group: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for group, box in boxes.items()}


def check_grid(report, centres, core, pitch, units):
    columns, rows, step_x, step_y, points = grid(core, pitch, units)
    print(f"spare grid: {columns} x {rows} points, {step_x:.2f} x {step_y:.2f} um apart, over the core "
          f"({core[0] / units:.3f}, {core[1] / units:.3f}) to ({core[2] / units:.3f}, {core[3] / units:.3f}) um")
    faults = []
    worst = (0.0, 0.0)
    for group, (cx, cy) in sorted(centres.items()):
        found = re.fullmatch(r"spare_c(\d+)r(\d+)", group)
        point = points.get((int(found.group(1)), int(found.group(2))))
        if point is None:
            faults.append(f"{group} names no point of the {columns} x {rows} grid")
            continue
        dx, dy = abs(cx - point[0]) / units, abs(cy - point[1]) / units
        worst = (max(worst[0], dx), max(worst[1], dy))
        if dx > step_x + 1e-6 or dy > step_y + 1e-6:
            faults.append(f"{group} centred at ({cx / units:.3f}, {cy / units:.3f}) um, {dx:.2f} and {dy:.2f} um "
                          f"from its point ({point[0] / units:.3f}, {point[1] / units:.3f}) um")
    empty = sorted(f"c{column}r{row}" for column, row in points if f"spare_c{column}r{row}" not in centres)
    print(f"spare grid: points without a group of their own: {' '.join(empty) if empty else 'none'}")
    print(f"FIGURE spare_grid_offset_um {worst[0]:.2f},{worst[1]:.2f}")
    report.check("spare grid", not faults and bool(centres),
                 f"group centres at most {worst[0]:.2f} um in x and {worst[1]:.2f} um in y from the points their "
                 f"names give, against one grid step ({step_x:.2f} and {step_y:.2f} um)"
                 + (": " + listed(faults) if faults else ""))


def check_place(report, spares, spare_map, plan_rows, masters, units, row_height):
    faults = []
    unchanged = 0
    for name, entry in sorted(spare_map.items()):
        if name not in spares:
            faults.append(f"{name} missing")
            continue
        master, place = spares[name]
        if place is None:
            faults.append(f"{name} unplaced")
            continue
        kind, x, y, orient = place
        was = (entry["cell"], entry["x"], entry["y"], entry["orient"])
        if (master, x, y, orient) != was:
            faults.append(f"{name} is {master} at ({x / units:.3f}, {y / units:.3f}) um {orient}, inserted as "
                          f"{was[0]} at ({was[1] / units:.3f}, {was[2] / units:.3f}) um {was[3]}")
        elif kind != "FIXED":
            faults.append(f"{name} is {kind}, not FIXED")
        else:
            unchanged += 1

    # Each group is two abutting rows in the plan's order, both starting at the same x.
    shapes = 0
    groups = sorted({entry["group"] for entry in spare_map.values()})
    for group in groups:
        starts = []
        for offset, row in enumerate(plan_rows):
            cells = [(f"{group}_{suffix}", cell) for suffix, cell in row]
            places = [spares.get(name, (None, None))[1] for name, _ in cells]
            if any(place is None for place in places) or any(cell not in masters for _, cell in cells):
                break
            cursor, y = places[0][1], places[0][2]
            starts.append((cursor, y))
            for (name, cell), place in zip(cells, places):
                if (place[1], place[2]) != (cursor, y):
                    faults.append(f"{name} at ({place[1] / units:.3f}, {place[2] / units:.3f}) um does not abut "
                                  f"its row at ({cursor / units:.3f}, {y / units:.3f}) um")
                    break
                cursor += round(masters[cell]["size"][0] * units)
        else:
            (lower_x, lower_y), (upper_x, upper_y) = starts
            if (upper_x, upper_y) != (lower_x, lower_y + row_height):
                faults.append(f"{group}'s upper row starts at ({upper_x / units:.3f}, {upper_y / units:.3f}) um, "
                              f"not above its lower row")
            else:
                shapes += 1
    report.check("spare place", not faults,
                 f"{unchanged} of the map's {len(spare_map)} spares FIXED with the cell, place and orientation "
                 f"of their insertion, {shapes} of {len(groups)} groups two abutting rows as planned"
                 + (": " + listed(faults) if faults else ""))


def check_netlist(report, spares, module, graph, def_nets):
    faults = []
    in_netlist = {name: master for name, (master, _) in module.instances.items() if name.startswith("spare_")}
    in_layout = {name: master for name, (master, _) in spares.items()}
    for name in sorted(set(in_layout) - set(in_netlist)):
        faults.append(f"{name} of the DEF is not in the netlist")
    for name in sorted(set(in_netlist) - set(in_layout)):
        faults.append(f"{name} of the netlist is not in the DEF")
    for name in sorted(set(in_layout) & set(in_netlist)):
        if in_layout[name] != in_netlist[name]:
            faults.append(f"{name} is {in_layout[name]} in the DEF and {in_netlist[name]} in the netlist")

    layout_net = {}
    for net, terms in def_nets.items():
        for term in terms:
            layout_net[term] = net
    terms = netlist_terms(graph)
    compared = 0
    for name in sorted(set(in_layout) & set(in_netlist)):
        for pin, (direction, use) in graph.directions[in_netlist[name]].items():
            if use in ("POWER", "GROUND"):
                continue
            compared += 1
            layout = layout_net.get((name, pin))
            logic = graph.pin_net.get((name, pin))
            if layout is None and logic is None:
                continue
            if layout is None or logic is None:
                faults.append(f"{name}/{pin} is on {layout or 'no net'} in the DEF and {logic or 'no net'} "
                              f"in the netlist")
            elif set(def_nets[layout]) != terms[logic]:
                faults.append(f"{name}/{pin}: net {layout} of the DEF and {logic} of the netlist connect "
                              f"different pins")
    report.check("spare netlist", not faults and bool(in_layout),
                 f"{len(in_netlist)} spares in the netlist, {compared} pins on the same connections as in the DEF"
                 + (": " + listed(faults) if faults else ""))


def check_ties(report, graph, spare_names, group_of):
    faults = []
    tied = 0
    ties = [name for name in spare_names if graph.master(name).startswith(TIE)]
    for name in spare_names:
        if name in ties:
            continue
        for pin, (direction, use) in graph.directions[graph.master(name)].items():
            if direction != "INPUT" or use != "SIGNAL":
                continue
            net = graph.pin_net.get((name, pin))
            if net is None:
                faults.append(f"{name}/{pin} is unconnected")
                continue
            owner, _ = graph.driver.get(net, (None, None))
            if owner is None or owner == "port":
                faults.append(f"{name}/{pin} is on {net}, driven by {'a port' if owner else 'nothing'}")
            elif not graph.master(owner).startswith(TIE):
                faults.append(f"{name}/{pin} is on {net}, driven by {owner} ({graph.master(owner)}), which is no "
                              "tie cell")
            elif group_of.get(owner) != group_of[name]:
                faults.append(f"{name}/{pin} is on {net}, a tie net of {group_of.get(owner, 'no group')}")
            else:
                tied += 1
    for tie in ties:
        outputs = graph.signal_pins(tie, "OUTPUT")
        if len(outputs) != 1:
            faults.append(f"{tie} has {len(outputs)} outputs")
            continue
        net = graph.pin_net.get((tie, outputs[0]))
        if net is None:
            faults.append(f"{tie} drives no net")
            continue
        drivers = [term for term in graph.terms[net] if term[0] != "PIN" and
                   graph.directions[graph.master(term[0])][term[1]][0] == "OUTPUT"]
        if drivers != [(tie, outputs[0])]:
            faults.append(f"{net} of {tie} has drivers {', '.join(f'{o}/{p}' for o, p in sorted(drivers))}")
        foreign = sorted(f"{owner}/{pin}" for owner, pin in graph.terms[net] - {(tie, outputs[0])}
                         if owner == "PIN" or group_of.get(owner) != group_of[tie])
        if foreign:
            faults.append(f"{net} of {tie} reaches {len(foreign)} pins outside {group_of[tie]}, such as {foreign[0]}")
    report.check("spare ties", not faults and tied > 0,
                 f"{tied} gate and flop inputs on a tie cell of their own group, {len(ties)} tie nets held to "
                 "their own group" + (": " + listed(faults) if faults else ""))


def clock_source(graph, flop):
    """The clock port behind a flop's CLK through buffers and inverters, the stages passed, and a fault."""
    net = graph.pin_net.get((flop, "CLK"))
    stages = []
    for _ in range(MAX_STAGES):
        if net is None:
            return None, stages, "CLK is unconnected"
        owner, _ = graph.driver.get(net, (None, None))
        if owner == "port":
            port = graph.driver[net][1]
            return port, stages, None
        if owner is None:
            return None, stages, f"{net} has no driver"
        master = graph.master(owner)
        if master.startswith(CLOCK_GATE):
            return None, stages, f"CLK behind clock gate {owner} ({master})"
        single = graph.repeater(owner)
        if single is None:
            return None, stages, f"{net} driven by {owner} ({master}), neither buffer nor inverter"
        stages.append(owner)
        net = graph.pin_net.get((owner, single[0]))
    return None, stages, f"no clock port within {MAX_STAGES} stages"


def check_clocks(report, graph, flops, spare_map):
    faults = []
    roots = Counter()
    depths = []
    for flop in flops:
        port, stages, fault = clock_source(graph, flop)
        if fault:
            faults.append(f"{flop}: {fault}")
        elif not stages:
            faults.append(f"{flop}: CLK straight on port {port}, not on a leaf of the tree")
        elif flop in spare_map and port != spare_map[flop]["clock"]:
            faults.append(f"{flop}: CLK reaches {port}, the map gives {spare_map[flop]['clock']}")
        elif flop not in spare_map:
            faults.append(f"{flop} is not in the map")
        else:
            roots[port] += 1
            depths.append(len(stages))
    print("spare clocks: " + ", ".join(f"{count} flops on {clock}" for clock, count in sorted(roots.items()))
          + (f", {min(depths)} to {max(depths)} buffers or inverters from the port" if depths else ""))
    report.check("spare clocks", not faults and bool(flops),
                 f"{len(depths)} of {len(flops)} spare flops with CLK on a leaf of an ungated tree from the clock "
                 "port that the map gives" + (": " + listed(faults) if faults else ""))


def check_outputs(report, graph, spare_names):
    faults = []
    count = 0
    for name in spare_names:
        if graph.master(name).startswith(TIE):
            continue
        for pin in graph.signal_pins(name, "OUTPUT"):
            count += 1
            net = graph.pin_net.get((name, pin))
            loads = sorted(f"{owner}/{load}" for owner, load in graph.terms.get(net, ()) if (owner, load) != (name, pin))
            if loads:
                faults.append(f"{name}/{pin} drives {net} to {len(loads)} pins, such as {loads[0]}")
    report.check("spare outputs", not faults and count > 0,
                 f"{count - len(faults)} of {count} spare outputs open (no net, or a net without a load)"
                 + (": " + listed(faults) if faults else ""))


def output_stub_vias(def_path):
    """The VIA12 places of every net's wiring, regular or special, by net name."""
    vias = {}
    net = None
    section = None
    with open(def_path) as lines:
        for line in lines:
            if line.startswith(("NETS ", "SPECIALNETS ")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            entry = re.match(r"\s*- (\S+)", line)
            if entry:
                net = entry.group(1)
            for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*VIA12\b", line):
                vias.setdefault(net, []).append((int(x), int(y)))
    return vias


def check_stubs(report, graph, spare_names, used, def_path):
    """Every open spare output is on a net of its own whose wiring holds a VIA12, so that an ECO reaches it
    without a new via onto M1."""
    vias = output_stub_vias(def_path)
    faults = []
    count = 0
    for name in spare_names:
        if graph.master(name).startswith(TIE) or name in used:
            continue
        for pin in graph.signal_pins(name, "OUTPUT"):
            count += 1
            net = graph.pin_net.get((name, pin))
            if net is None:
                faults.append(f"{name}/{pin} is on no net")
            elif not vias.get(net) and not vias.get(net.replace("[", "\\[").replace("]", "\\]")):
                faults.append(f"{name}/{pin} is on {net}, which has no VIA12")
    report.check("spare stubs", not faults and count > 0,
                 f"{count - len(faults)} of {count} open spare outputs on a net of their own with a VIA12 on the pin"
                 + (": " + listed(faults) if faults else ""))


def scan_reach(graph, net, depth=0):
    """Scan and data inputs of registers, and scan outputs, that a net reaches through buffers and inverters."""
    reached = []
    for owner, pin in graph.loads.get(net, []):
        if owner == "port":
            if pin.startswith("scan_out["):
                reached.append(pin)
        elif pin in ("SI", "D") and graph.master(owner).startswith(SEQUENTIAL):
            reached.append(f"{owner}/{pin}")
        elif depth < MAX_STAGES:
            single = graph.repeater(owner)
            if single and single[0] == pin:
                reached.extend(scan_reach(graph, graph.pin_net.get((owner, single[1])), depth + 1))
    return reached


def check_scan(report, graph, flops):
    faults = []
    for flop in flops:
        for pin in graph.signal_pins(flop, "OUTPUT"):
            net = graph.pin_net.get((flop, pin))
            reached = scan_reach(graph, net) if net else []
            if reached:
                faults.append(f"{flop}/{pin} reaches {', '.join(reached[:3])}")
    reaching = len({fault.split("/")[0] for fault in faults})

    # The chains as the scan shift check traces them must hold no spare.
    try:
        chains, trace_faults = scan_shift.trace_chains(graph)
    except SystemExit:
        report.check("spare scan", False, "the scan chains could not be traced")
        return
    on_chain = {flop: index for index, (chain, _) in enumerate(chains) for flop, _ in chain}
    for flop in flops:
        if flop in on_chain:
            faults.append(f"{flop} is on chain {on_chain[flop]}")
    for fault in trace_faults:
        print(f"spare scan: the chain trace reports: {fault}")
    report.check("spare scan", not faults and bool(flops),
                 f"{reaching} of {len(flops)} spare flops reach a scan or data input, {len(set(flops) & set(on_chain))} "
                 f"are on the {len(chains)} chains of {len(on_chain)} flops" + (": " + listed(faults) if faults else ""))


def check_coverage(report, components, masters, centres, units):
    """The largest distance, straight, from a standard cell's centre to the nearest group centre."""
    points = list(centres.items())
    worst = (-1.0, None, None, 0.0, 0.0)
    counted = 0
    for name, (master, place) in components.items():
        if name.startswith("spare_") or place is None:
            continue
        view = masters.get(master)
        if view is None:
            raise InputError(f"{master} of {name} has no LEF")
        if view["class"] != "CORE" or view["subclass"] in ("WELLTAP", "SPACER"):
            continue
        width, height = view["size"]
        if place[3] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = place[1] / units + width / 2, place[2] / units + height / 2
        counted += 1
        distance, group = min((math.hypot(x - cx / units, y - cy / units), group) for group, (cx, cy) in points)
        if distance > worst[0]:
            worst = (distance, name, group, x, y)
    if not counted or not points:
        report.check("spare coverage", False, f"{counted} standard cells and {len(points)} groups to measure")
        return
    print(f"FIGURE spare_coverage_um {worst[0]:.2f}")
    detail = (f"{counted} standard cells (taps, fill and spares left out), the farthest {worst[1]} at "
              f"({worst[3]:.3f}, {worst[4]:.3f}) um, {worst[0]:.2f} um from the centre of {worst[2]}, the nearest "
              f"group")
    report.check("spare coverage", worst[0] <= COVERAGE_LIMIT_UM,
                 detail + (f", above {COVERAGE_LIMIT_UM:g} um" if worst[0] > COVERAGE_LIMIT_UM
                           else f", within {COVERAGE_LIMIT_UM:g} um"))


def check_used(report, graph, spare_names, used, group_of):
    """The spares that an ECO used: each one a spare of the map, with an input or its output off its
    group's ties. What is left of each cell is listed, for the next ECO."""
    faults = []
    unknown = sorted(used - set(spare_names))
    faults.extend(f"{name} is no spare" for name in unknown)
    for name in sorted(used & set(spare_names)):
        rewired = False
        for pin, (direction, use) in graph.directions[graph.master(name)].items():
            net = graph.pin_net.get((name, pin))
            if net is None or use != "SIGNAL":
                continue
            if direction == "OUTPUT" and graph.loads.get(net):
                rewired = True
            owner, _ = graph.driver.get(net, (None, None))
            if direction == "INPUT" and (owner in (None, "port") or group_of.get(owner) != group_of[name]
                                         or not graph.master(owner).startswith(TIE)):
                rewired = True
        if not rewired:
            faults.append(f"{name} is listed as used but is still on its group's ties with its output open")
    left = {}
    for name in spare_names:
        if name in used:
            continue
        cell = graph.master(name)
        left[cell] = left.get(cell, 0) + 1
    print("spare used: " + ", ".join(f"{name} ({graph.master(name)})" for name in sorted(used & set(spare_names))))
    print("spare left: " + ", ".join(f"{count} {cell}" for cell, count in sorted(left.items())))
    report.check("spare use", not faults,
                 f"{len(used & set(spare_names))} spares rewired by the ECO, {sum(left.values())} left on their ties"
                 + (": " + "; ".join(faults[:4]) if faults else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="the final DEF")
    parser.add_argument("netlist", help="the final netlist")
    parser.add_argument("spare_map", help="the insertion map of the spare stage")
    parser.add_argument("--settings", nargs="+", default=["flow/settings_1250.tcl"],
                        help="the layout settings that plan the spares, in the order the layout reads them")
    parser.add_argument("--lef-dir", default=os.path.join(netlist.PLATFORM, "lef"))
    parser.add_argument("--used", help="the spares that an ECO rewired, one a line (name first)")
    args = parser.parse_args()

    report = Report()
    try:
        for path in (args.def_file, args.netlist, args.spare_map, *args.settings) + ((args.used,) if args.used else ()):
            if not os.path.isfile(path):
                raise InputError(f"no file {path}")
        used = set()
        if args.used:
            with open(args.used) as lines:
                used = {line.split()[0] for line in lines if line.strip()}
            if not used:
                raise InputError(f"{args.used} names no spare")
        pitch, plan_rows = read_plan(args.settings)
        masters = read_masters(args.lef_dir)
        def_file = DefFile(args.def_file, {"COMPONENTS", "NETS"})
        units = def_file.units
        core, row_height = read_rows(args.def_file, units)
        die = def_file.die
        if not (die[0] <= core[0] and die[1] <= core[1] and core[2] <= die[2] and core[3] <= die[3]):
            raise InputError("the rows reach outside the die")
        components = {unescape(name): entry for name, entry in read_components(def_file).items()}
        def_nets = read_nets(def_file)
        spare_map = read_map(args.spare_map, units)
        module = netlist.read(args.netlist, "demap")
        graph = scan_shift.Graph(module)
        graph.terms = netlist_terms(graph)
    except (OSError, ValueError, KeyError, InputError, DefError, netlist.NetlistError) as error:
        report.check("spare inputs", False, f"{type(error).__name__}: {error}")
        print(f"{report.passed} passed, {report.failed} failed")
        return 1
    print(f"spare plan: groups {pitch:g} um apart at most, rows "
          + " | ".join(" ".join(f"{suffix}={cell}" for suffix, cell in row) for row in plan_rows))

    spares = {name: entry for name, entry in components.items() if name.startswith("spare_")}
    check_groups(report, spares, spare_map, plan_rows)
    centres = group_boxes(spares, masters, units)
    check_grid(report, centres, core, pitch, units)
    check_place(report, spares, spare_map, plan_rows, masters, units, row_height)
    check_netlist(report, spares, module, graph, def_nets)

    spare_names = sorted(name for name in module.instances if name.startswith("spare_"))
    group_of = {name: f"spare_c{found.group(1)}r{found.group(2)}" for name in spare_names
                if (found := SPARE_NAME.match(name))}
    spare_names = [name for name in spare_names if name in group_of]
    flops = [name for name in spare_names if graph.master(name).startswith(SEQUENTIAL)]
    if used:
        check_used(report, graph, spare_names, used, group_of)
    free = [name for name in spare_names if name not in used]
    check_ties(report, graph, free, group_of)
    check_clocks(report, graph, flops, spare_map)
    check_outputs(report, graph, free)
    check_stubs(report, graph, spare_names, used, args.def_file)
    check_scan(report, graph, [name for name in flops if name not in used])
    try:
        check_coverage(report, components, masters, centres, units)
    except InputError as error:
        report.check("spare coverage", False, str(error))
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
