#!/usr/bin/env python3
# Reads one revision's hand-off views as the chip's integrator would and holds them to the
# routed DEF and to the block's own sign-off:
# - abstract: pins (name, direction, use, layer, every shape exact in DEF units), SIZE and
#   obstructions against the DEF's pins, die and routing layers
# - pin order: each line's edge, layer and centre against the abstract, and the order along each edge
# - netlist: the top module's port names, directions and widths against the abstract
# - timing views (ss, tt, ff): their ports against the netlist, and the slack that each budgeted
#   port's setup, hold or clock-to-output arc leaves inside its functional budget against the
#   slack that the sign-off reported for that port at the same corner, the reference register's
#   early and late clock arrival taken from the session that wrote the view
# Not compared: the GDS, the SPEF, the shift-mode constraints, the Liberty's power, transition,
# pulse-width, minimum-period and clock-tree figures, and the reset pins, which the sign-off bounds
# by a maximum delay instead of a budget.
import argparse
import bisect
import gzip
import os
import re
import statistics
import sys

# TOLERANCES
# Implied minus signed-off slack, in ps. The view may be 5 ps optimistic, well inside the 8 ps hold
# uncertainty, and 8 ps pessimistic. The view is written with the sign-off's derates and
# extraction, and the implied slack counts as the sign-off does: max budgets from the reference
# register's late clock arrival and min budgets from its early one, and the driving cells' delays
# on the clock and data ports, which the view leaves to the top. What remains is the reading of
# the view's tables at the constraints' slew and load: on the base revision and revisions B and C
# the views came out at most 1.2 ps optimistic (setup of scan_in[7] at SS) and 4.5 ps
# pessimistic (setup of llr_ready at SS).
OPTIMISM_LIMIT = 5.0
PESSIMISM_LIMIT = 8.0
# The bits of one bus share the reference register and the kind of path, so each bit stays within
# 10 ps of the bus's median.
BUS_SPREAD_LIMIT = 10.0

CORNERS = ("ss", "tt", "ff")
ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Unread(Exception):
    pass


failures = []


def fail(message):
    failures.append(message)
    print(f"handoff_views: FAIL {message}")


def say(message):
    print(f"handoff_views: {message}")


def listing(names, limit=6):
    names = sorted(names)
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return " ".join(names[:limit]) + more


def bit_name(name):
    found = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


# ROUTED DEF
def def_points(words):
    points, inside = [], None
    for word in words:
        if word == "(":
            inside = []
        elif word == ")":
            if inside is None or len(inside) != 2:
                raise Unread(f"point in: {' '.join(words)}")
            points.append(inside)
            inside = None
        elif inside is not None:
            inside.append(word)
    return points


def read_def(path):
    with open(path) as file:
        text = file.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.M)
    pins = re.search(r"^\s*PINS\s+\d+\s*;(.*?)^\s*END\s+PINS\b", text, re.M | re.S)
    if not (units and die and pins):
        raise Unread(f"{path} lacks UNITS, DIEAREA or PINS")
    corners = [(int(x), int(y)) for x, y in def_points(die.group(1).replace("(", " ( ").replace(")", " ) ").split())]
    if len(corners) != 2:
        raise Unread(f"{path}: the die is not a rectangle")
    die_box = (min(x for x, _ in corners), min(y for _, y in corners),
               max(x for x, _ in corners), max(y for _, y in corners))

    found = {}
    for statement in pins.group(1).split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-":
            raise Unread(f"PINS statement: {' '.join(words[:6])}")
        pin = read_def_pin(words, die_box)
        found[pin["name"]] = pin

    # Routing layers are those with tracks; a layer counts as used where wiring or a pin is on it.
    tracked = set(re.findall(r"^\s*TRACKS\s+[XY]\s+.*?\bLAYER\s+(\S+)", text, re.M))
    used = set()
    for section in ("SPECIALNETS", "NETS"):
        body = re.search(rf"^\s*{section}\s+\d+\s*;(.*?)^\s*END\s+{section}\b", text, re.M | re.S)
        if body is None:
            raise Unread(f"{path} has no {section}")
        used.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD\s+\S+|RECT|POLYGON)\s+(\w+)\s", body.group(1)))
    for pin in found.values():
        used.update(layer for layer, _ in pin["shapes"])
    return int(units.group(1)), die_box, found, sorted(used & tracked, key=layer_order)


def layer_order(name):
    found = re.fullmatch(r"\D*(\d+)", name)
    return (0, int(found.group(1)), name) if found else (1, 0, name)


# A pin's shapes, placed and oriented, in die coordinates.
def read_def_pin(words, die_box):
    pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL", "shapes": []}
    pending, place = [], None

    def close_port():
        nonlocal pending, place
        if pending:
            if place is None:
                raise Unread(f"DEF pin {pin['name']} is not placed")
            x0, y0, orient = place
            for layer, (a, b) in pending:
                (ax, ay), (bx, by) = ORIENT[orient](*a), ORIENT[orient](*b)
                pin["shapes"].append((layer, (x0 + min(ax, bx) - die_box[0], y0 + min(ay, by) - die_box[1],
                                              x0 + max(ax, bx) - die_box[0], y0 + max(ay, by) - die_box[1])))
        pending, place = [], None

    index = 2
    while index < len(words):
        word = words[index]
        if word in ("DIRECTION", "USE"):
            pin[word.lower()] = words[index + 1]
            index += 2
        elif word == "PORT":
            close_port()
            index += 1
        elif word == "POLYGON":
            raise Unread(f"DEF pin {pin['name']} has a polygon")
        elif word == "LAYER":
            end = index + 2
            while end < len(words) and words[end] != "+":
                end += 1
            points = def_points(words[index + 2:end])
            if len(points) != 2:
                raise Unread(f"DEF pin {pin['name']}: a LAYER shape without two points")
            pending.append((words[index + 1], [(int(x), int(y)) for x, y in points]))
            index = end
        elif word in ("PLACED", "FIXED", "COVER"):
            point = def_points(words[index + 1:index + 5])
            orient = words[index + 5]
            if len(point) != 1 or orient not in ORIENT:
                raise Unread(f"DEF pin {pin['name']}: placement {' '.join(words[index:index + 6])}")
            place = (int(point[0][0]), int(point[0][1]), orient)
            index += 6
        else:
            index += 1
    close_port()
    return pin


# ABSTRACT
# Blocks that close with 'END NAME' open with these words and a name; PORT and OBS close with END alone.
NAMED_BLOCKS = ("MACRO", "PIN", "SITE", "VIA", "VIARULE", "NONDEFAULTRULE", "LAYER")
PLAIN_BLOCKS = ("PORT", "OBS", "UNITS", "PROPERTYDEFINITIONS")


def read_lef(path, top):
    with open(path) as file:
        words = re.sub(r"#[^\n]*", " ", file.read()).split()
    macro = None
    stack = []
    pin = port = layer = None
    index = 0
    while index < len(words):
        head = words[index]
        inside_shapes = bool(stack) and stack[-1] in ("PORT", "OBS")
        if head == "END":
            if not stack:
                break
            closed = stack.pop()
            index += 1 if closed in ("PORT", "OBS") else 2
            layer = None
            continue
        if head in PLAIN_BLOCKS:
            stack.append(head)
            if head == "PORT":
                port = []
                pin["ports"].append(port)
            index += 1
            continue
        if head in NAMED_BLOCKS and not inside_shapes:
            stack.append(head)
            if head == "MACRO" and words[index + 1] == top and stack == ["MACRO"]:
                macro = {"name": top, "pins": {}, "obs": [], "size": None, "origin": (0.0, 0.0), "class": None}
            if head == "PIN" and stack == ["MACRO", "PIN"] and macro is not None:
                pin = macro["pins"][words[index + 1]] = {"direction": None, "use": "SIGNAL", "ports": []}
            index += 2
            continue
        end = words.index(";", index)
        statement = words[index:end]
        index = end + 1
        if macro is None or stack[:1] != ["MACRO"] or macro["name"] != top:
            continue
        if head == "LAYER" and inside_shapes:
            layer = statement[1]
        elif head in ("RECT", "POLYGON") and inside_shapes:
            values = statement[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if head == "POLYGON" or len(values) != 4 or layer is None:
                raise Unread(f"{path}: {' '.join(statement)}")
            x1, y1, x2, y2 = (float(value) for value in values)
            shape = (layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            (port if stack[-1] == "PORT" else macro["obs"]).append(shape)
        elif inside_shapes and head not in ("WIDTH", "SPACING", "DESIGNRULEWIDTH", "CLASS"):
            raise Unread(f"{path}: {' '.join(statement)}")
        elif head == "DIRECTION" and stack[-1] == "PIN":
            pin["direction"] = statement[1]
        elif head == "USE" and stack[-1] == "PIN":
            pin["use"] = statement[1]
        elif head == "SIZE" and stack == ["MACRO"]:
            macro["size"] = (float(statement[1]), float(statement[3]))
        elif head == "ORIGIN" and stack == ["MACRO"]:
            macro["origin"] = (float(statement[1]), float(statement[2]))
        elif head == "CLASS" and stack == ["MACRO"]:
            macro["class"] = statement[1]
    if macro is None:
        raise Unread(f"{path} has no macro {top}")
    if macro["size"] is None:
        raise Unread(f"{path} gives no SIZE for {top}")
    return macro


def to_units(value, units, what):
    scaled = value * units
    if abs(scaled - round(scaled)) > 1e-6:
        raise Unread(f"{what} {value} is off the grid of {units:g} per um")
    return round(scaled)


def abstract_in_units(macro, units):
    ox, oy = macro["origin"]
    pins = {}
    for name, pin in macro["pins"].items():
        shapes = [(layer, tuple(to_units(value + shift, units, f"{name} on {layer}")
                                for value, shift in zip(box, (ox, oy, ox, oy))))
                  for port in pin["ports"] for layer, box in port]
        pins[name] = dict(pin, shapes=shapes)
    obs = [(layer, tuple(to_units(value + shift, units, f"obstruction on {layer}")
                         for value, shift in zip(box, (ox, oy, ox, oy)))) for layer, box in macro["obs"]]
    size = tuple(to_units(value, units, "SIZE") for value in macro["size"])
    return pins, obs, size


# True where the boxes together cover the rectangle (0, 0, width, height).
def covers(boxes, width, height):
    cuts = sorted({0, width} | {min(max(x, 0), width) for box in boxes for x in (box[0], box[2])})
    for left, right in zip(cuts, cuts[1:]):
        if left == right:
            continue
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        reach = 0
        for low, high in spans:
            if low > reach:
                return False
            reach = max(reach, high)
        if reach < height:
            return False
    return True


def check_abstract(def_units, die_box, def_pins, used_layers, macro):
    pins, obs, size = abstract_in_units(macro, def_units)
    width, height = die_box[2] - die_box[0], die_box[3] - die_box[1]
    if macro["class"] != "BLOCK":
        fail(f"abstract: {macro['name']} is of class {macro['class']}, not BLOCK")
    if size != (width, height):
        fail(f"abstract: SIZE {size[0] / def_units:.3f} x {size[1] / def_units:.3f} um, the DEF's die "
             f"{width / def_units:.3f} x {height / def_units:.3f} um")

    # PINS AGAINST THE DEF
    missing = set(def_pins) - set(pins)
    extra = set(pins) - set(def_pins)
    if missing:
        fail(f"abstract: {len(missing)} DEF pins are no LEF pin: {listing(missing)}")
    if extra:
        fail(f"abstract: {len(extra)} LEF pins are not in the DEF: {listing(extra)}")
    shapes = 0
    for name in sorted(set(def_pins) & set(pins)):
        lef, drawn = pins[name], def_pins[name]
        for key in ("direction", "use"):
            if (lef[key] or "").upper() != drawn[key].upper():
                fail(f"abstract: {name} has {key} {lef[key]}, the DEF {drawn[key]}")
        if sorted(lef["shapes"]) != sorted(drawn["shapes"]):
            only_lef = sorted(set(lef["shapes"]) - set(drawn["shapes"]))
            only_def = sorted(set(drawn["shapes"]) - set(lef["shapes"]))
            show = lambda items: ", ".join(f"{layer} ({' '.join(f'{v / def_units:.3f}' for v in box)})"
                                           for layer, box in items[:2]) or "none"
            fail(f"abstract: {name} differs from the DEF pin: LEF only {show(only_lef)}; DEF only {show(only_def)}")
        shapes += len(drawn["shapes"])
    supplies = {name: pin["use"].upper() for name, pin in pins.items() if pin["use"].upper() in ("POWER", "GROUND")}
    if "POWER" not in supplies.values() or "GROUND" not in supplies.values():
        fail(f"abstract: supply pins {supplies or 'none'}, where one power and one ground are needed")
    supply_layers = sorted({layer for name in supplies for layer, _ in pins[name]["shapes"]}, key=layer_order)
    say(f"abstract {macro['name']} {width / def_units:.3f} x {height / def_units:.3f} um; {len(pins)} pins, "
        f"{len(def_pins)} in the DEF; {shapes} pin shapes compared exactly at {def_units} units per um, "
        f"translated by ({-die_box[0]}, {-die_box[1]}); supplies "
        f"{', '.join(f'{name} {use.lower()}' for name, use in sorted(supplies.items()))} on {' '.join(supply_layers)}")

    # OBSTRUCTIONS OVER THE OUTLINE
    open_layers = [layer for layer in used_layers
                   if not covers([box for on, box in obs if on == layer], width, height)]
    if open_layers:
        fail(f"abstract: obstructions leave part of the outline open on {' '.join(open_layers)}")
    blocked = sorted({layer for layer, _ in obs}, key=layer_order)
    say(f"obstructions cover the outline on each of {' '.join(used_layers)}, the routing layers that the DEF uses "
        f"(obstructions on {len(blocked)} layers)")
    return pins, size


# PIN ORDER
def check_pin_order(path, pins, size, units):
    width, height = size
    rows = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words or words[0].startswith(("#", "//", "/*", "*")) or words[0].lower() == "generated":
                continue
            if words[:2] == ["edge", "layer"]:
                continue
            if len(words) != 5 or words[0] not in ("east", "north", "south", "west"):
                raise Unread(f"{path}:{number}: {line.strip()}")
            try:
                rows.append((number, words[0], words[1], float(words[2]), float(words[3]), words[4]))
            except ValueError:
                raise Unread(f"{path}:{number}: {line.strip()}") from None

    signal = {name for name, pin in pins.items() if pin["use"].upper() not in ("POWER", "GROUND")}
    names = [row[5] for row in rows]
    repeated = {name for name in names if names.count(name) > 1}
    if repeated:
        fail(f"pin order: listed more than once: {listing(repeated)}")
    if signal - set(names):
        fail(f"pin order: {len(signal - set(names))} signal pins of the abstract are not listed: {listing(signal - set(names))}")

    bad = 0
    for number, edge, layer, x, y, name in rows:
        if name not in signal:
            fail(f"pin order line {number}: {name} is no signal pin of the abstract")
            bad += 1
            continue
        shapes = pins[name]["shapes"]
        layers = {on for on, _ in shapes}
        box = (min(b[0] for _, b in shapes), min(b[1] for _, b in shapes),
               max(b[2] for _, b in shapes), max(b[3] for _, b in shapes))
        edges = [side for side, hit in (("west", box[0] <= 0), ("south", box[1] <= 0),
                                        ("east", box[2] >= width), ("north", box[3] >= height)) if hit]
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        # The file gives the centre to 1 nm, so half a unit either way is exact.
        off = max(abs(x * units - centre[0]), abs(y * units - centre[1]))
        if edges != [edge] or layers != {layer} or off > 0.5 + 1e-6:
            fail(f"pin order line {number}: {name} {edge} {layer} ({x:.3f}, {y:.3f}); the abstract has it "
                 f"{'/'.join(edges) or 'off every edge'} {'/'.join(sorted(layers))} "
                 f"({centre[0] / units:.3f}, {centre[1] / units:.3f})")
            bad += 1

    counts = {}
    for edge in ("east", "north", "south", "west"):
        along = [(row[4] if edge in ("east", "west") else row[3], row[0]) for row in rows if row[1] == edge]
        counts[edge] = len(along)
        for (first, _), (second, number) in zip(along, along[1:]):
            if second <= first:
                fail(f"pin order line {number}: out of order along the {edge} edge")
    say(f"pin order: {len(rows)} lines ({', '.join(f'{edge} {count}' for edge, count in counts.items() if count)}), "
        f"{len(rows) - bad} on the abstract's edge, layer and centre")


# NETLIST PORTS
def netlist_ports(path, top):
    with open(path) as file:
        text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", file.read(), flags=re.S)
    module = re.search(rf"\bmodule\s+{re.escape(top)}\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if module is None:
        raise Unread(f"{path} has no module {top}")
    header, body = module.group(2), module.group(3)
    declaration = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:signed\s*)?"
                             r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*?)(?=;|,\s*(?:input|output|inout)\b|$)", re.S)
    ports = {}
    ansi = re.search(r"\b(input|output|inout)\b", header) is not None
    for direction, msb, lsb, names in declaration.findall(header if ansi else body):
        for name in (name.strip() for name in names.split(",")):
            if not re.fullmatch(r"[A-Za-z_]\w*", name):
                raise Unread(f"{path}: port declaration '{name}'")
            ports[name] = (direction, (int(msb), int(lsb)) if msb else None)
    listed = [name.strip() for name in header.split(",")] if not ansi else list(ports)
    if set(listed) != set(ports):
        raise Unread(f"{path}: the port list and the declarations of {top} differ: "
                     f"{listing(set(listed) ^ set(ports))}")
    return ports


def bits_of(ports):
    bits = {}
    for name, (direction, bus) in ports.items():
        if bus is None:
            bits[name] = direction
        else:
            for bit in range(min(bus), max(bus) + 1):
                bits[f"{name}[{bit}]"] = direction
    return bits


def check_netlist(path, top, pins):
    ports = netlist_ports(path, top)
    bits = bits_of(ports)
    signal = {name: pin for name, pin in pins.items() if pin["use"].upper() not in ("POWER", "GROUND")}
    if set(bits) - set(signal):
        fail(f"netlist: {len(set(bits) - set(signal))} port bits are no pin of the abstract: {listing(set(bits) - set(signal))}")
    if set(signal) - set(bits):
        fail(f"netlist: {len(set(signal) - set(bits))} pins of the abstract are no port: {listing(set(signal) - set(bits))}")
    wrong = [name for name in set(bits) & set(signal) if bits[name].upper() != signal[name]["direction"].upper()]
    if wrong:
        fail(f"netlist: {len(wrong)} ports differ in direction from the abstract: {listing(wrong)}")

    # Widths: a bus of the abstract holds exactly the bits the netlist declares.
    groups = {}
    for name in signal:
        base, bit = bit_name(name)
        groups.setdefault(base, set()).add(bit)
    for base, found in groups.items():
        declared = ports.get(base)
        if declared is None:
            continue
        expected = {None} if declared[1] is None else set(range(min(declared[1]), max(declared[1]) + 1))
        if found != expected:
            fail(f"netlist: {base} is {len(expected)} bits wide, the abstract has {len(found)}")
    buses = sum(1 for _, bus in ports.values() if bus is not None)
    say(f"netlist: {len(ports)} ports ({buses} buses, {len(bits)} bits) against the abstract's names, directions and widths")
    return ports


# LIBERTY
class Group:
    def __init__(self, kind, args):
        self.kind, self.args, self.attrs, self.groups = kind, args, {}, []

    def attr(self, name, default=None):
        return self.attrs.get(name, [default])[-1]

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"^\s*(//|#)[^\n]*", " ", text, flags=re.M).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        if position >= len(tokens):
            raise Unread(f"{path} ends inside a group")
        position += 1
        return tokens[position - 1]

    def arguments():
        if take() != "(":
            raise Unread(f"{path}: expected '(' at token {position}")
        found = []
        while (word := take()) != ")":
            if word != ",":
                found.append(word.strip('"'))
        return found

    def body(group):
        while (name := take()) != "}":
            if peek() == ":":
                take()
                group.attrs.setdefault(name, []).append(take().strip('"'))
            elif peek() == "(":
                found = arguments()
                if peek() == "{":
                    take()
                    child = Group(name, found)
                    body(child)
                    group.groups.append(child)
                    continue
                group.attrs.setdefault(name, []).append(found)
            else:
                raise Unread(f"{path}: unread '{name} {peek()}' at token {position}")
            if peek() == ";":
                take()

    kind = take()
    top = Group(kind, arguments())
    if take() != "{":
        raise Unread(f"{path} does not open its library group")
    body(top)
    return top


def liberty_scales(library):
    time = re.fullmatch(r"(\d+(?:\.\d+)?)\s*(ps|ns)", library.attr("time_unit", "").strip().lower())
    load = library.attr("capacitive_load_unit")
    if time is None or not load or load[1].lower() not in ("ff", "pf"):
        raise Unread(f"library {library.args[0]}: units {library.attr('time_unit')} and {load}")
    to_ps = float(time.group(1)) * (1000.0 if time.group(2) == "ns" else 1.0)
    to_ff = float(load[0]) * (1000.0 if load[1].lower() == "pf" else 1.0)
    return to_ps, to_ff


class Table:
    def __init__(self, group, templates, to_ps):
        template = templates.get(group.args[0]) if group.args else None
        self.variables, self.axes = [], []
        for index in (1, 2, 3):
            axis = group.attr(f"index_{index}") or (template.attr(f"index_{index}") if template else None)
            if axis is None:
                break
            self.axes.append([float(value) for value in ",".join(axis).split(",")])
            self.variables.append(template.attr(f"variable_{index}") if template else None)
        self.values = [[float(value) * to_ps for value in row.split(",")] for row in group.attr("values")]
        shape = [len(self.values), len(self.values[0])] if len(self.axes) == 2 else [len(self.values[0])]
        if len(self.axes) > 2 or (self.axes and shape != [len(axis) for axis in self.axes]):
            raise Unread(f"table {group.kind} of {shape} values on axes of {[len(axis) for axis in self.axes]}")

    # Linear in each axis, as a timer reads the table, and extrapolated past its ends.
    def at(self, point):
        def weight(axis, value):
            if len(axis) == 1:
                return 0, 0.0
            index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
            return index, (value - axis[index]) / (axis[index + 1] - axis[index])

        def along(row, index, fraction):
            return row[index] + fraction * (row[index + 1] - row[index]) if len(row) > 1 else row[0]

        try:
            values = [point[variable] for variable in self.variables]
        except KeyError as missing:
            raise Unread(f"table axis {missing} has no value") from None
        if not self.axes:
            return self.values[0][0]
        if len(self.axes) == 1:
            return along(self.values[0], *weight(self.axes[0], values[0]))
        i, f = weight(self.axes[0], values[0])
        j, g = weight(self.axes[1], values[1])
        low, high = along(self.values[i], j, g), along(self.values[min(i + 1, len(self.values) - 1)], j, g)
        return low + f * (high - low)


def liberty_cell(library, name):
    for cell in library.children("cell"):
        if cell.args[0] == name:
            return cell
    raise Unread(f"library {library.args[0]} has no cell {name}")


def liberty_pins(cell):
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.args[0]] = group
        elif group.kind == "bus":
            for member in group.children("pin"):
                pins[member.args[0]] = member
    return pins


def check_liberty_ports(corner, library, cell, ports):
    bits = bits_of(ports)
    pins = liberty_pins(cell)
    if set(bits) - set(pins):
        fail(f"liberty {corner}: {len(set(bits) - set(pins))} ports of the netlist are missing: {listing(set(bits) - set(pins))}")
    if set(pins) - set(bits):
        fail(f"liberty {corner}: {len(set(pins) - set(bits))} ports are not in the netlist: {listing(set(pins) - set(bits))}")
    wrong = [name for name in set(pins) & set(bits) if pins[name].attr("direction") != bits[name]]
    if wrong:
        fail(f"liberty {corner}: {len(wrong)} ports differ in direction from the netlist: {listing(wrong)}")
    types = {group.args[0]: group for group in library.children("type")}
    for bus in cell.children("bus"):
        declared = ports.get(bus.args[0], (None, None))[1]
        bus_type = types.get(bus.attr("bus_type"))
        if bus_type is None or declared is None or \
                (int(bus_type.attr("bit_from")), int(bus_type.attr("bit_to"))) != declared:
            fail(f"liberty {corner}: bus {bus.args[0]} is not declared as in the netlist ({declared})")
    return pins


# DRIVING CELL
def find_kit_cell(kit_dir, corner, name):
    token = f"_{corner.upper()}_"
    candidates = sorted((path for path in (os.path.join(kit_dir, entry) for entry in os.listdir(kit_dir))
                         if token in os.path.basename(path) and re.search(r"\.lib(\.gz)?$", path)),
                        key=os.path.getsize)
    pattern = re.compile(rf'\bcell\s*\(\s*"?{re.escape(name)}"?\s*\)')
    for path in candidates:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            if pattern.search(file.read()):
                return path
    raise Unread(f"no library of {kit_dir} at {corner} holds {name}")


# The driving cell's output slews (rise, fall) into a load, from its input transitions as the
# constraints give them.
def driver_slews(kit_dir, corner, cell_name, pin_name):
    library = read_liberty(find_kit_cell(kit_dir, corner, cell_name))
    to_ps, to_ff = liberty_scales(library)
    templates = {group.args[0]: group for group in library.children("lu_table_template")}
    pin = liberty_pins(liberty_cell(library, cell_name)).get(pin_name)
    if pin is None:
        raise Unread(f"{cell_name} has no pin {pin_name}")
    tables = {}
    for timing in pin.children("timing"):
        for group in timing.groups:
            if group.kind in ("rise_transition", "fall_transition", "cell_rise", "cell_fall"):
                tables.setdefault(group.kind, Table(group, templates, to_ps))
    if len(tables) != 4:
        raise Unread(f"{cell_name}/{pin_name} lacks a delay or transition table")

    def at(kind, edge, load_ff):
        return tables[kind].at({"input_net_transition": edge / to_ps, "total_output_net_capacitance": load_ff / to_ff})

    def slews(load_ff, edges):
        return tuple(at(f"{kind}_transition", edge, load_ff) for kind, edge in zip(("rise", "fall"), edges))

    # The timer puts the load-dependent part of the driving cell's delay, its delay less that into no
    # load, on the port's net.
    def delays(loads_ff, edges):
        return tuple(at(f"cell_{kind}", edge, load) - at(f"cell_{kind}", edge, 0.0)
                     for kind, edge, load in zip(("rise", "fall"), edges, loads_ff))

    return library, slews, delays


# HAND-OFF CONSTRAINTS
def tcl_objects(line, command):
    return [name for braced, bare in re.findall(rf"\[{command}\s+(?:\{{([^}}]*)\}}|([^\]\s]+))\]", line)
            for name in (braced or bare).split()]


def option(words, name, default=None):
    return words[words.index(name) + 1] if name in words else default


# Clocks, uncertainties, port budgets with their reference registers, loads and driving cells.
def read_view_sdc(path):
    with open(path) as file:
        lines = file.read().replace("\\\n", " ").splitlines()
    sdc = {"clocks": {}, "uncertainty": {}, "delays": {}, "loads": {}, "drivers": {}}
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "create_clock":
            sdc["clocks"][option(words, "-name")] = float(option(words, "-period"))
        elif words[0] == "set_clock_uncertainty":
            side = "max" if "-setup" in words else "min" if "-hold" in words else None
            if side is None:
                raise Unread(f"{path}: {line}")
            value = next(word for word in words[1:] if not word.startswith("-"))
            for clock in tcl_objects(line, "get_clocks") or words[words.index(value) + 1:]:
                sdc["uncertainty"][(clock.strip("{}"), side)] = float(value)
        elif words[0] in ("set_input_delay", "set_output_delay") and "-reference_pin" in words:
            clock = tcl_objects(line, "get_clocks")
            reference = tcl_objects(line, "get_pins")
            ports = tcl_objects(line, "get_ports")
            if len(clock) != 1 or len(reference) != 1 or not ports or "-clock_fall" in words:
                raise Unread(f"{path}: {line}")
            for side in [side for side in ("max", "min") if f"-{side}" in words] or ["max", "min"]:
                for port in ports:
                    sdc["delays"][(port, side)] = (float(words[1]), clock[0], words[0] == "set_input_delay")
        elif words[0] == "set_load":
            value = next(word for word in words[1:] if not word.startswith("-"))
            for port in tcl_objects(line, "get_ports"):
                sdc["loads"][port] = float(value)
        elif words[0] == "set_driving_cell":
            cell = option(words, "-lib_cell")
            pin = (option(words, "-pin") or "").strip("{}")
            if not cell or not pin or "-from_pin" in words:
                raise Unread(f"{path}: {line}")
            edges = tuple(float(option(words, f"-input_transition_{edge}", 0.0)) for edge in ("rise", "fall"))
            for port in tcl_objects(line, "get_ports"):
                sdc["drivers"][port] = (cell, pin, edges)
    if not sdc["clocks"] or not sdc["delays"] or not sdc["loads"] or not sdc["drivers"]:
        raise Unread(f"{path} lacks clocks, port budgets, loads or driving cells")
    return sdc


# SIGN-OFF PORT SLACKS
# {(port, side): slack} at one corner, with the budgets and the reference registers as the
# sign-off applied them. Outputs have their own line; an input has the lines of the endpoints
# whose worst path starts at it, and its slack is the least of them. {(end point, side): start
# point} of every register end point, for the inputs that have no line of their own.
def read_signoff_corner(path):
    clocks, references, delays, slacks, ends = {}, {}, {}, {}, {}
    derates = {"early": 1.0, "late": 1.0}
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            # Design-wide derates of net delays, which carry the driving cells' delays.
            if fields[:2] == ["sdc", "set_timing_derate"] and ":" not in fields[-1]:
                flags = set(fields[2:-1])
                if not flags <= {"-early", "-late", "-net_delay", "-cell_delay"} or len(flags & {"-early", "-late"}) != 1:
                    raise Unread(f"{path}: {line.strip()}")
                if "-net_delay" in flags or "-cell_delay" not in flags:
                    derates["early" if "-early" in flags else "late"] = float(fields[-1])
            elif fields[0] == "clock":
                clocks[fields[1]] = float(fields[2])
            elif fields[0] == "reference":
                references[fields[1]] = (fields[2], float(fields[3]))
            elif fields[0] == "sdc" and fields[1] in ("set_input_delay", "set_output_delay") and "-reference_pin" in fields:
                clock = fields[fields.index("-clock") + 1].split(":", 1)[1]
                pin = fields[fields.index("-reference_pin") + 1].split(":", 1)[1]
                port = fields[-1].split(":", 1)[1]
                for side in [side for side in ("max", "min") if f"-{side}" in fields] or ["max", "min"]:
                    delays[(port, side)] = (float(fields[2]), clock, pin)
            elif fields[0] == "slack":
                if len(fields) != 7:
                    raise Unread(f"{path}: {line.strip()}")
                side, role, on_port, value, end, start = fields[1:]
                if on_port == "0" and role in ("setup", "hold"):
                    ends[(end.replace("\\", ""), side)] = start
                if on_port == "1" and role in ("output setup", "output hold"):
                    port = end
                elif on_port == "0" and role in ("setup", "hold") and "/" not in start:
                    port = start
                else:
                    continue
                slacks[(port, side)] = min(float(value), slacks.get((port, side), float("inf")))
    if not clocks or not references or not slacks:
        raise Unread(f"{path} lacks clocks, reference registers or slacks")
    return clocks, references, delays, slacks, derates, ends


# WORST END POINTS OF THE VIEW'S SESSION
# {(input, side): end point} of each input's worst setup (max) and hold (min) path.
def read_port_ends(path):
    found = {}
    with open(path) as file:
        header = file.readline().split()
        if header != ["port", "side", "end"]:
            raise Unread(f"{path}: header {header}")
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[1] not in ("max", "min"):
                raise Unread(f"{path}: {line.strip()}")
            found[(fields[0].replace("\\", ""), fields[1])] = fields[2].replace("\\", "")
    if not found:
        raise Unread(f"{path} has no input")
    return found


# CLOCK ARRIVALS OF THE VIEW'S SESSION
# {(clock, register clock pin): (early, late)} in the view's time unit, as the session that wrote the
# view timed them with the sign-off's derates and extraction.
def read_clock_arrivals(path):
    arrivals = {}
    with open(path) as file:
        header = file.readline().split()
        if header != ["clock", "pin", "early", "late"]:
            raise Unread(f"{path}: header {header}")
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise Unread(f"{path}: {line.strip()}")
            arrivals[(fields[0], fields[1])] = (float(fields[2]), float(fields[3]))
    if not arrivals:
        raise Unread(f"{path} has no register")
    return arrivals


# TIMING VIEWS AGAINST THE SIGN-OFF
def view_arcs(pin, clock, kinds, templates, to_ps):
    tables = []
    for timing in pin.children("timing"):
        if timing.attr("related_pin") == clock and timing.attr("timing_type") in kinds:
            tables += [(group.kind, Table(group, templates, to_ps)) for group in timing.groups
                       if group.kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")]
    return tables


def check_timing(corner, views, top, signoff_dir, arrivals_dir, ports, sdc, kit_dir, report):
    library = read_liberty(os.path.join(views, f"{top}_{corner}.lib"))
    to_ps, to_ff = liberty_scales(library)
    cell = liberty_cell(library, top)
    pins = check_liberty_ports(corner, library, cell, ports)
    templates = {group.args[0]: group for group in library.children("lu_table_template")}

    signoff_path = os.path.join(signoff_dir, "timing", "func", corner.upper(), "sta.tsv")
    if not os.path.exists(signoff_path):
        fail(f"{corner}: no sign-off timing report {signoff_path}, so no port slack to compare with")
        return
    signoff_clocks, references, applied_delays, slacks, derates, signoff_ends = read_signoff_corner(signoff_path)
    arrivals_path = os.path.join(arrivals_dir, f"liberty_{corner}", "clock_arrivals.tsv")
    if not os.path.exists(arrivals_path):
        fail(f"{corner}: no clock arrivals of the view's session {arrivals_path}")
        return
    view_arrivals = read_clock_arrivals(arrivals_path)
    ends_path = os.path.join(arrivals_dir, f"liberty_{corner}", "port_ends.tsv")
    if not os.path.exists(ends_path):
        fail(f"{corner}: no worst end points of the view's session {ends_path}")
        return
    port_ends = read_port_ends(ends_path)
    unreported = []

    # UNITS
    # The sign-off reports in ns; the hand-off constraints are in the unit of the first library of
    # the session that wrote them, found here from the clock periods.
    name, period = next(iter(sdc["clocks"].items()))
    if name not in signoff_clocks:
        fail(f"{corner}: clock {name} is not in the sign-off's report")
        return
    sdc_scale = 1000.0 * signoff_clocks[name] / period
    for name, period in sdc["clocks"].items():
        if abs(period * sdc_scale - 1000.0 * signoff_clocks.get(name, float("nan"))) > 0.01:
            fail(f"{corner}: clock {name} of {period} in the hand-off constraints, {signoff_clocks.get(name)} ns signed off")

    # DRIVING CELLS
    # The view must be of the corner it is named for: its nominal voltage and temperature are the
    # driving cell's library's at that corner. The constraints' loads are in that library's unit.
    slew_functions, delay_functions = {}, {}
    for cell_name, pin_name, _ in set(sdc["drivers"].values()):
        kit_library, slew_functions[(cell_name, pin_name)], delay_functions[(cell_name, pin_name)] = \
            driver_slews(kit_dir, corner, cell_name, pin_name)
        sdc_to_ff = liberty_scales(kit_library)[1]
        for key in ("nom_voltage", "nom_temperature"):
            if abs(float(library.attr(key, "nan")) - float(kit_library.attr(key, "nan"))) > 1e-6:
                fail(f"liberty {corner}: {key} {library.attr(key)}, the kit's at {corner.upper()} {kit_library.attr(key)}")

    def port_slews(port):
        if port not in sdc["drivers"]:
            raise Unread(f"{port} has no driving cell in the hand-off constraints")
        cell_name, pin_name, edges = sdc["drivers"][port]
        load = float(pins[port].attr("capacitance")) * to_ff
        return slew_functions[(cell_name, pin_name)](load, [edge * sdc_scale for edge in edges])

    # {(edge, early or late): ps}: the driving cell's delay into the pin's least and greatest load,
    # derated as the sign-off derates nets.
    def port_drive(port):
        cell_name, pin_name, edges = sdc["drivers"][port]
        found = {}
        for index, side in ((0, "early"), (1, "late")):
            loads = []
            for edge in ("rise", "fall"):
                bounds = pins[port].attr(f"{edge}_capacitance_range")
                loads.append((float(bounds[index]) if bounds else float(pins[port].attr("capacitance"))) * to_ff)
            delays = delay_functions[(cell_name, pin_name)](loads, [edge * sdc_scale for edge in edges])
            for edge, delay in zip(("rise", "fall"), delays):
                found[(edge, side)] = delay * derates[side]
        return found

    # IMPLIED AND SIGNED-OFF SLACK
    # Each arc is read from the view's table at the constraints' slew and load, the worse of its
    # rise and fall values, with the delay of the driving cells on the clock and data ports, which
    # the view leaves to the top. The budget counts from the reference register's clock arrival, as
    # the sign-off counts it at this corner.
    rows = []
    clock_slews = {}
    offsets = {}
    missing = set()
    for (port, side), (budget, clock, is_input) in sorted(sdc["delays"].items()):
        budget *= sdc_scale
        applied = applied_delays.get((port, side))
        if applied is None or abs(applied[0] * 1000.0 - budget) > 0.01 or applied[1] != clock:
            fail(f"{corner}: {port} has a {side} delay of {budget:.2f} ps on {clock} in the hand-off constraints, "
                 f"the sign-off applied {applied}")
            continue
        if clock not in references or references[clock][0] != applied[2]:
            fail(f"{corner}: {port} counts from {applied[2]}, where the sign-off reports the arrival at "
                 f"{references.get(clock, ('nothing',))[0]}")
            continue
        if port not in pins or clock not in pins:
            fail(f"liberty {corner}: no pin {port if port not in pins else clock}, which the constraints budget")
            continue
        # The sign-off counts a max budget from the reference register's late clock arrival and a
        # min budget from its early one. It reports their mean, and the view's session gives how far
        # each lies from it.
        if (clock, references[clock][0]) not in view_arrivals:
            if clock not in missing:
                fail(f"{corner}: the view's session has no clock arrival at {references[clock][0]}")
            missing.add(clock)
            continue
        # The clock port's driving cell is in that mean and is spread early and late as well.
        clock_drive = port_drive(clock)
        early, late = (value * to_ps for value in view_arrivals[(clock, references[clock][0])])
        spread = (late - early + clock_drive[("rise", "late")] - clock_drive[("rise", "early")]) / 2
        reference = references[clock][1] * 1000.0 + (spread if side == "max" else -spread)
        offsets[clock] = (spread, references[clock][1] * 1000.0 - (early + late) / 2)
        period = sdc["clocks"][clock] * sdc_scale
        margin = sdc["uncertainty"].get((clock, side), 0.0) * sdc_scale
        clock_slews[clock] = clock_slew = port_slews(clock)[0]

        if is_input:
            # A max check captures on the clock's early arrival and a min check on its late one.
            kinds = ("setup_rising",) if side == "max" else ("hold_rising",)
            data_slews = port_slews(port)
            data_drive = port_drive(port)
            values = []
            for kind, table in view_arcs(pins[port], clock, kinds, templates, to_ps):
                edge = "fall" if kind.startswith("fall") else "rise"
                value = table.at({"related_pin_transition": clock_slew / to_ps,
                                  "constrained_pin_transition": data_slews[edge == "fall"] / to_ps})
                if side == "max":
                    values.append(value + data_drive[(edge, "late")] - clock_drive[("rise", "early")])
                else:
                    values.append(value - data_drive[(edge, "early")] + clock_drive[("rise", "late")])
            if not values:
                fail(f"liberty {corner}: {port} has no {kinds[0]} arc from {clock}")
                continue
            arc = max(values)
            if side == "max":
                implied = period - margin - budget - arc - reference
            else:
                implied = reference + budget - arc - margin
        else:
            if port not in sdc["loads"]:
                raise Unread(f"{port} has no load in the hand-off constraints")
            load = sdc["loads"][port] * sdc_to_ff
            values = [table.at({"input_net_transition": clock_slew / to_ps, "total_output_net_capacitance": load / to_ff})
                      for kind, table in view_arcs(pins[port], clock, ("rising_edge",), templates, to_ps)
                      if kind.startswith("cell_")]
            if not values:
                fail(f"liberty {corner}: {port} has no clock-to-output arc from {clock}")
                continue
            if side == "max":
                arc = max(values) + clock_drive[("rise", "late")]
                implied = period - margin - budget + reference - arc
            else:
                arc = min(values) + clock_drive[("rise", "early")]
                implied = arc - reference + budget - margin

        # An input whose worst path ends where the sign-off reports another input's worse path has no
        # slack of its own in the reports, and is not compared.
        if is_input and (port, side) in port_ends:
            end = port_ends[(port, side)]
            start = signoff_ends.get((end, side))
            if start is not None and start != port and "/" not in start:
                unreported.append(f"{port} {'setup' if side == 'max' else 'hold'} (ends at {end}, reported from "
                                  f"{start})")
                continue
        signed = slacks.get((port, side))
        if signed is None:
            fail(f"{corner}: the sign-off's reports give no {'setup' if side == 'max' else 'hold'} slack for {port}")
            continue
        signed *= 1000.0
        rows.append((port, side, clock, arc, budget, reference, implied, signed, implied - signed))

    say(f"{corner}: clock slew " + ", ".join(f"{name} {value:.1f} ps" for name, value in sorted(clock_slews.items()))
        + "; reference arrival " + ", ".join(f"{name} {value[1] * 1000:.1f} +/- {offsets[name][0]:.1f} ps"
                                               for name, value in sorted(references.items()) if name in offsets)
        + "; sign-off's mean against the view session's (the clock port's driving cell) "
        + ", ".join(f"{name} {value[1]:+.1f} ps" for name, value in sorted(offsets.items())))
    if unreported:
        say(f"{corner}: not compared, since the sign-off reports only each end point's worst start point: "
            + "; ".join(unreported))
    for row in rows:
        report.write(f"{corner}\t{row[0]}\t{'setup' if row[1] == 'max' else 'hold'}\t{row[2]}\t"
                     + "\t".join(f"{value:.1f}" for value in row[3:]) + "\n")

    # LIMITS
    for side, check in (("max", "setup"), ("min", "hold")):
        chosen = [row for row in rows if row[1] == side]
        if not chosen:
            fail(f"{corner} {check}: no port compared")
            continue
        for row in chosen:
            if not -PESSIMISM_LIMIT <= row[8] <= OPTIMISM_LIMIT:
                fail(f"{corner} {check}: {row[0]} implied slack {row[6]:.1f} ps, signed off {row[7]:.1f} ps "
                     f"({row[8]:+.1f} ps, limits -{PESSIMISM_LIMIT:g} to +{OPTIMISM_LIMIT:g})")
        buses = {}
        for row in chosen:
            base, bit = bit_name(row[0])
            if bit is not None:
                buses.setdefault((base, row[2]), []).append(row)
        spread = 0.0
        for (base, clock), members in sorted(buses.items()):
            if len(members) < 2:
                continue
            median = statistics.median(row[8] for row in members)
            for row in members:
                spread = max(spread, abs(row[8] - median))
                if abs(row[8] - median) > BUS_SPREAD_LIMIT:
                    fail(f"{corner} {check}: {row[0]} at {row[8]:+.1f} ps is {row[8] - median:+.1f} ps from the "
                         f"median of {base} ({median:+.1f} ps, limit {BUS_SPREAD_LIMIT:g})")
        low = min(chosen, key=lambda row: row[8])
        high = max(chosen, key=lambda row: row[8])
        say(f"{corner} {check}: {len(chosen)} ports, implied minus signed-off slack {low[8]:+.1f} ps ({low[0]}) to "
            f"{high[8]:+.1f} ps ({high[0]}), within a bus at most {spread:.1f} ps from its median; "
            f"least slack implied {min(row[6] for row in chosen):.1f} ps, signed off {min(row[7] for row in chosen):.1f} ps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF of the same revision")
    parser.add_argument("--signoff", help="the sign-off run's folder of the same revision")
    parser.add_argument("--arrivals", help="the hand-off work folder, with the clock arrivals of each view's session")
    parser.add_argument("--abstract-only", action="store_true",
                        help="compare the abstract, pin order and netlist only, without the sign-off's port slacks")
    parser.add_argument("--kit-lib-dir", required=True, help="the kit's Liberty folder, for the driving cell")
    parser.add_argument("--top", default="demap")
    parser.add_argument("--report", required=True, help="per-port timing table written here")
    args = parser.parse_args()
    if not args.abstract_only and not (args.signoff and args.arrivals):
        parser.error("--signoff and --arrivals are needed unless --abstract-only is given")

    try:
        units, die_box, def_pins, used_layers = read_def(args.def_file)
        macro = read_lef(os.path.join(args.views, f"{args.top}.lef"), args.top)
        pins, size = check_abstract(units, die_box, def_pins, used_layers, macro)
        check_pin_order(os.path.join(args.views, f"{args.top}_pin_order.txt"), pins, size, units)
        ports = check_netlist(os.path.join(args.views, f"{args.top}.v"), args.top, pins)
        if args.abstract_only:
            if failures:
                say(f"FAIL, {len(failures)} findings")
                sys.exit(1)
            say("PASS abstract, pin order and netlist; the timing views were not compared")
            return
        sdc = read_view_sdc(os.path.join(args.views, f"{args.top}_func.sdc"))
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as report:
            report.write("corner\tport\tcheck\tclock\tarc_ps\tbudget_ps\treference_ps\timplied_ps\tsigned_ps\tdifference_ps\n")
            for corner in CORNERS:
                check_timing(corner, args.views, args.top, args.signoff, args.arrivals, ports, sdc, args.kit_lib_dir, report)
    except (OSError, Unread, ValueError, IndexError, KeyError) as error:
        fail(f"unread input: {error}")

    if failures:
        say(f"FAIL, {len(failures)} findings")
        sys.exit(1)
    say("PASS")


if __name__ == "__main__":
    main()
