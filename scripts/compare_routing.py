#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict

SECTIONS = {"VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES",
            "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_VALUES = {"SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "ORIGINAL", "XTALK", "SHIELDNET", "FREQUENCY", "VOLTAGE"}
TOKEN = re.compile(r'"[^"]*"|\S+')
CLOCK_NAME = re.compile(r"(^|[_./])(clk|clock)|clknet", re.I)
CLOCK_PINS = {"CLK", "GCLK", "clk", "wclk", "rclk"}


class DefError(Exception):
    pass


# READING
class Statement:
    def __init__(self, path, words, lines):
        self.path = path
        self.words = words
        self.lines = lines
        self.position = 0

    def error(self, message):
        index = min(self.position, len(self.words) - 1)
        return DefError(f"{self.path}:{self.lines[index]}: {message} (at '{self.words[index]}')")

    def peek(self, offset=0):
        index = self.position + offset
        return self.words[index] if index < len(self.words) else None

    def take(self, expected=None):
        word = self.peek()
        if word is None or (expected is not None and word != expected):
            raise self.error(f"expected {expected or 'a word'}")
        self.position += 1
        return word

    def integer(self):
        word = self.peek()
        if word is None or not re.fullmatch(r"-?\d+", word):
            raise self.error("expected an integer")
        self.position += 1
        return int(word)

    def done(self):
        return self.position == len(self.words)


class DefFile:
    """The header and the chosen sections of a DEF, as lines; statements are parsed on demand."""

    def __init__(self, path, wanted):
        self.path = path
        self.units = None
        self.die = None
        self.sections = {}
        section = None
        with open(path) as source:
            for number, line in enumerate(source, 1):
                text = " ".join(line.split())
                if section is not None:
                    if text == f"END {section}":
                        section = None
                    elif section in wanted:
                        self.sections[section][1].append((number, text))
                    continue
                head = re.fullmatch(r"(\w+) (\d+) ;", text)
                if head and head.group(1) in SECTIONS:
                    section = head.group(1)
                    if section in self.sections:
                        raise DefError(f"{path}:{number}: a second {section} section")
                    if section in wanted:
                        self.sections[section] = (int(head.group(2)), [], number)
                    continue
                if text.startswith("UNITS DISTANCE MICRONS"):
                    self.units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    found = re.fullmatch(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
                    if not found:
                        raise DefError(f"{path}:{number}: a DIEAREA other than one rectangle")
                    self.die = tuple(int(v) for v in found.groups())
        if section is not None:
            raise DefError(f"{path}: section {section} has no END")
        if self.units is None or self.die is None:
            raise DefError(f"{path}: no UNITS DISTANCE MICRONS or DIEAREA")
        missing = sorted(set(wanted) - set(self.sections) - {"VIAS", "NONDEFAULTRULES", "BLOCKAGES"})
        if missing:
            raise DefError(f"{path}: no {' '.join(missing)} section")

    def statements(self, name):
        """Every statement of a section as words, checked against the section's declared count."""
        if name not in self.sections:
            return
        count, lines, start = self.sections[name]
        words, numbers = [], []
        found = 0
        for number, text in lines:
            for word in TOKEN.findall(text):
                if word.startswith("#"):
                    break
                if not words and word != "-":
                    raise DefError(f"{self.path}:{number}: {name} statement does not start with '-' (at '{word}')")
                words.append(word)
                numbers.append(number)
                if word == ";":
                    found += 1
                    yield Statement(self.path, words, numbers)
                    words, numbers = [], []
        if words:
            raise DefError(f"{self.path}:{numbers[0]}: {name} statement without its ';'")
        if found != count:
            raise DefError(f"{self.path}:{start}: {name} declares {count} statements and holds {found}")


# VIAS
def via_definitions(def_file):
    """Per via of the DEF's VIAS section, the box it covers on each layer it names."""
    vias = {}
    for statement in def_file.statements("VIAS"):
        statement.take("-")
        name = statement.take()
        boxes = defaultdict(list)
        rule = {}
        while statement.peek() != ";":
            statement.take("+")
            key = statement.take()
            if key in ("RECT", "POLYGON"):
                layer = statement.take()
                if statement.peek() == "+" and statement.peek(1) == "MASK":
                    statement.take()
                    statement.take()
                    statement.integer()
                points = []
                while statement.peek() == "(":
                    statement.take("(")
                    points.append((statement.integer(), statement.integer()))
                    statement.take(")")
                if len(points) < 2 or (key == "RECT" and len(points) != 2):
                    raise statement.error(f"a {key} of {len(points)} points")
                xs, ys = [p[0] for p in points], [p[1] for p in points]
                boxes[layer].append((min(xs), min(ys), max(xs), max(ys)))
            elif key == "VIARULE":
                rule["rule"] = statement.take()
            elif key == "LAYERS":
                rule["layers"] = [statement.take() for _ in range(3)]
            elif key in ("CUTSIZE", "CUTSPACING", "ORIGIN", "ROWCOL"):
                rule[key] = (statement.integer(), statement.integer())
            elif key in ("ENCLOSURE", "OFFSET"):
                rule[key] = tuple(statement.integer() for _ in range(4))
            elif key == "PATTERN":
                statement.take()
            else:
                raise statement.error("unknown VIAS keyword")
        if rule:
            if "layers" not in rule or "CUTSIZE" not in rule:
                raise statement.error(f"via rule {name} without LAYERS or CUTSIZE")
            rows, columns = rule.get("ROWCOL", (1, 1))
            cut_x, cut_y = rule["CUTSIZE"]
            space_x, space_y = rule.get("CUTSPACING", (0, 0))
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            origin_x, origin_y = rule.get("ORIGIN", (0, 0))
            bottom_x, bottom_y, top_x, top_y = rule.get("ENCLOSURE", (0, 0, 0, 0))
            offsets = rule.get("OFFSET", (0, 0, 0, 0))
            bottom, cut, top = rule["layers"]
            sides = ((bottom, (bottom_x, bottom_y), offsets[:2]), (cut, (0, 0), (0, 0)),
                     (top, (top_x, top_y), offsets[2:]))
            for layer, (grow_x, grow_y), (shift_x, shift_y) in sides:
                x = origin_x + shift_x
                y = origin_y + shift_y
                boxes[layer].append((x - width // 2 - grow_x, y - height // 2 - grow_y,
                                     x + width - width // 2 + grow_x, y + height - height // 2 + grow_y))
        vias[name] = {layer: merge_boxes(b) for layer, b in boxes.items()}
    return vias


def merge_boxes(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def technology_lef(folder):
    found = sorted(glob.glob(os.path.join(folder, "*tech*.lef")))
    if not found:
        raise DefError(f"no technology LEF in {folder}")
    return found[0]


def read_technology(path, units):
    """Layer types, routing widths and the box of every fixed via on each of its layers, in DEF units."""
    text = open(path).read()
    layers = {}
    types = {}
    for name, body in re.findall(r"^LAYER (\S+)\n(.*?)^END \1\b", text, re.S | re.M):
        kind = re.search(r"^\s*TYPE (\w+)", body, re.M)
        types[name] = kind.group(1) if kind else None
        width = re.search(r"^\s*WIDTH ([\d.]+)", body, re.M)
        if kind and kind.group(1) == "ROUTING" and width:
            layers[name] = round(float(width.group(1)) * units)
    vias = {}
    for name, body in re.findall(r"^VIA (\S+)[^\n]*\n(.*?)^END \1\b", text, re.S | re.M):
        boxes = defaultdict(list)
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                values = [round(float(v) * units) for v in words[1:5]]
                boxes[layer].append((min(values[0], values[2]), min(values[1], values[3]),
                                     max(values[0], values[2]), max(values[1], values[3])))
        vias[name] = {layer: merge_boxes(b) for layer, b in boxes.items()}
    return {"widths": layers, "types": types, "vias": vias}


class ViaLayers:
    """The other routing layer of a via, from the DEF's VIAS or the technology LEF's layers and vias."""

    def __init__(self, def_vias, lef_dir, units):
        self.def_vias = def_vias
        self.lef_dir = lef_dir
        self.units = units
        self.technology = None

    def layers(self, via, statement):
        if self.technology is None:
            self.technology = read_technology(technology_lef(self.lef_dir), self.units)
        layers = self.def_vias.get(via) or self.technology["vias"].get(via)
        if layers is None:
            raise statement.error(f"via {via} is defined neither in VIAS nor in the technology LEF")
        return layers

    def other(self, via, layer, statement):
        metals = [name for name in self.layers(via, statement) if self.technology["types"].get(name) == "ROUTING"]
        if layer not in metals or len(metals) != 2:
            raise statement.error(f"via {via} does not join {layer} to one other layer")
        return metals[0] if metals[1] == layer else metals[1]


# NETS
class Net:
    def __init__(self, name, special):
        self.name = name
        self.special = special
        self.connections = []
        self.use = None
        self.rule = None
        self.shapes = []


def read_point(statement, previous):
    statement.take("(")
    values = []
    for axis in range(2):
        if statement.peek() == "*":
            if previous is None:
                raise statement.error("'*' in the first point of a path")
            statement.take()
            values.append(previous[axis])
        else:
            values.append(statement.integer())
    extension = statement.integer() if statement.peek() != ")" else None
    statement.take(")")
    return (values[0], values[1], extension)


def read_path(statement, net, via_layers):
    """One path: points, vias and patches on a layer, until NEW, '+' or ';'. Appends to net.shapes."""
    layer = statement.take()
    options = []
    if net.special:
        options.append(statement.integer())
        while statement.peek() == "+" and statement.peek(1) in ("SHAPE", "MASK", "STYLE"):
            statement.take()
            key = statement.take()
            options.append((key, statement.take()))
    else:
        while statement.peek() in ("TAPER", "TAPERRULE", "STYLE"):
            key = statement.take()
            options.append(key if key == "TAPER" else (key, statement.take()))
    width = tuple(options)
    previous = None
    mask = None
    pending_via = None
    if statement.peek() != "(":
        raise statement.error("a path without a first point")
    while True:
        word = statement.peek()
        if word == "(":
            point = read_point(statement, previous)
            if pending_via is not None:
                layer = via_layers.other(pending_via, layer, statement)
                pending_via = None
            if previous is not None:
                if point[0] != previous[0] and point[1] != previous[1]:
                    raise statement.error("a diagonal segment")
                net.shapes.append(("wire", layer, width, mask, previous, point))
            previous = point
            mask = None
        elif word == "MASK":
            statement.take()
            mask = statement.integer()
        elif word == "RECT":
            statement.take()
            if previous is None:
                raise statement.error("a RECT before any point")
            statement.take("(")
            dx1, dy1, dx2, dy2 = (statement.integer() for _ in range(4))
            statement.take(")")
            x, y = previous[:2]
            net.shapes.append(("rect", layer, mask, (x + min(dx1, dx2), y + min(dy1, dy2),
                                                     x + max(dx1, dx2), y + max(dy1, dy2))))
            mask = None
        elif word == "VIRTUAL":
            statement.take()
            previous = read_point(statement, previous)
        elif word in ("NEW", "+", ";") or word is None:
            return
        else:
            via = statement.peek()
            via_layers.layers(via, statement)
            statement.take()
            if previous is None:
                raise statement.error("a via before any point")
            orient = statement.take() if statement.peek() in ORIENTS else "N"
            array = (1, 1, 0, 0)
            if statement.peek() == "DO":
                statement.take()
                columns = statement.integer()
                statement.take("BY")
                rows = statement.integer()
                statement.take("STEP")
                array = (columns, rows, statement.integer(), statement.integer())
            for column in range(array[0]):
                for row in range(array[1]):
                    at = (previous[0] + column * array[2], previous[1] + row * array[3])
                    net.shapes.append(("via", via, orient, mask, at))
            pending_via = via
            mask = None


def read_net(statement, special, via_layers):
    statement.take("-")
    net = Net(statement.take(), special)
    while statement.peek() in ("(", "MUSTJOIN"):
        if statement.take() == "MUSTJOIN":
            raise statement.error("MUSTJOIN nets are not read")
        owner = statement.take()
        pin = statement.take()
        if statement.peek() == "+" and statement.peek(1) == "SYNTHESIZED":
            statement.take()
            statement.take()
        statement.take(")")
        net.connections.append((owner, pin))
    while statement.peek() != ";":
        statement.take("+")
        key = statement.take()
        if key in WIRING or (special and key == "SHIELD"):
            if key == "SHIELD":
                statement.take()
            read_path(statement, net, via_layers)
            while statement.peek() == "NEW":
                statement.take()
                read_path(statement, net, via_layers)
        elif special and key in ("RECT", "POLYGON"):
            layer = statement.take()
            mask = None
            if statement.peek() == "+" and statement.peek(1) == "MASK":
                statement.take()
                statement.take()
                mask = statement.integer()
            points = []
            while statement.peek() == "(":
                statement.take("(")
                points.append((statement.integer(), statement.integer()))
                statement.take(")")
            if len(points) < 2 or (key == "RECT" and len(points) != 2):
                raise statement.error(f"a {key} of {len(points)} points")
            if key == "RECT":
                (x1, y1), (x2, y2) = points
                net.shapes.append(("rect", layer, mask, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            else:
                net.shapes.append(("polygon", layer, mask, tuple(points)))
        elif special and key == "VIA":
            via = statement.peek()
            via_layers.layers(via, statement)
            statement.take()
            mask = None
            if statement.peek() == "+" and statement.peek(1) == "MASK":
                statement.take()
                statement.take()
                mask = statement.integer()
            orient = statement.take()
            if orient not in ORIENTS:
                raise statement.error("expected an orientation")
            if statement.peek() != "(":
                raise statement.error("a VIA without points")
            while statement.peek() == "(":
                statement.take("(")
                at = (statement.integer(), statement.integer())
                statement.take(")")
                net.shapes.append(("via", via, orient, mask, at))
        elif key == "NONDEFAULTRULE":
            net.rule = statement.take()
        elif key == "USE":
            net.use = statement.take()
        elif key in NET_VALUES:
            statement.take()
        elif key == "FIXEDBUMP":
            pass
        elif key == "PROPERTY":
            statement.take()
            statement.take()
            while statement.peek() not in ("+", ";"):
                statement.take()
                statement.take()
        else:
            raise statement.error(f"unknown {'SPECIALNETS' if special else 'NETS'} keyword")
    statement.take(";")
    if not statement.done():
        raise statement.error("words after ';'")
    return net


def read_nets(def_file, via_layers, special):
    for statement in def_file.statements("SPECIALNETS" if special else "NETS"):
        yield read_net(statement, special, via_layers)


# CANONICAL WIRING
def canonical(net):
    """The net's wiring as a set of shapes: collinear wires of one kind merged, vias and patches as they are."""
    lines = defaultdict(list)
    shapes = set()
    for shape in net.shapes:
        if shape[0] != "wire":
            shapes.add(shape)
            continue
        _, layer, width, mask, start, end = shape
        if start[2] is not None or end[2] is not None or start[:2] == end[:2]:
            shapes.add(("wire", layer, width, mask) + tuple(sorted((start, end), key=lambda p: p[:2])))
        elif start[1] == end[1]:
            lines[(layer, width, mask, "y", start[1])].append(sorted((start[0], end[0])))
        else:
            lines[(layer, width, mask, "x", start[0])].append(sorted((start[1], end[1])))
    for key, spans in lines.items():
        spans.sort()
        low, high = spans[0]
        for next_low, next_high in spans[1:]:
            if next_low <= high:
                high = max(high, next_high)
            else:
                shapes.add(("line",) + key + (low, high))
                low, high = next_low, next_high
        shapes.add(("line",) + key + (low, high))
    return frozenset(shapes)


def describe(shape):
    kind = shape[0]
    if kind == "via":
        return shape[1]
    if kind == "line":
        return f"{shape[1]} wire"
    return f"{shape[1]} {'patch' if kind == 'rect' else kind}"


def difference(before, after):
    removed = Counter(describe(s) for s in before - after)
    added = Counter(describe(s) for s in after - before)
    parts = [f"{name} -{removed[name]} +{added[name]}" for name in sorted(set(removed) | set(added))]
    return f"{sum(removed.values())} shapes removed, {sum(added.values())} added: " + ", ".join(parts)


# CLOCK NETS
def clock_nets(nets):
    """USE CLOCK where the DEF marks it; otherwise clock names and nets on clock pins."""
    marked = {name for name, (use, _, _) in nets.items() if use == "CLOCK"}
    if marked:
        return marked, "USE CLOCK"
    found = {name for name, (_, connections, _) in nets.items()
             if CLOCK_NAME.search(name) or any(pin in CLOCK_PINS for _, pin in connections)}
    return found, "names and clock pins (no USE CLOCK in the DEF)"


def read_routing(path, lef_dir):
    def_file = DefFile(path, {"VIAS", "SPECIALNETS", "NETS"})
    via_layers = ViaLayers(via_definitions(def_file), lef_dir, def_file.units)
    nets = {}
    special = {}
    for is_special, table in ((True, special), (False, nets)):
        for net in read_nets(def_file, via_layers, is_special):
            if net.name in table:
                raise DefError(f"{path}: net {net.name} twice in {'SPECIALNETS' if is_special else 'NETS'}")
            table[net.name] = (net.use, net.connections, (net.rule, canonical(net)))
    return nets, special


def read_allowed(path):
    allowed = set()
    for line in open(path):
        name = line.split("#", 1)[0].strip()
        if name:
            allowed.add(name)
    return allowed


def main():
    parser = argparse.ArgumentParser(description="Compares the wiring of every net of two routed DEFs.")
    parser.add_argument("base")
    parser.add_argument("revision")
    parser.add_argument("--allow-file", help="nets that may change, one a line; a clock net never may")
    parser.add_argument("--report", help="write the per-net lines here instead of to standard output")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7", "lef"))
    args = parser.parse_args()

    try:
        allowed = read_allowed(args.allow_file) if args.allow_file else None
        base, base_special = read_routing(args.base, args.lef_dir)
        revision, revision_special = read_routing(args.revision, args.lef_dir)
    except (OSError, DefError) as error:
        print(f"FAIL routing: {error}")
        return 1

    # CLASSES
    base_clocks, base_rule = clock_nets(base)
    revision_clocks, revision_rule = clock_nets(revision)
    clocks = base_clocks | revision_clocks
    rules = base_rule if base_rule == revision_rule else f"{base_rule} and {revision_rule}"
    print(f"routing: clock nets by {rules}: {len(base_clocks)} in {args.base}, "
          f"{len(revision_clocks)} in {args.revision}")

    # COMPARISON
    lines = {"clock": [], "special": [], "signal": []}
    differing = Counter()
    only = Counter()
    changed = set()
    for kind, old, new in (("special", base_special, revision_special), (None, base, revision)):
        for name in sorted(set(old) | set(new)):
            group = kind or ("clock" if name in clocks else "signal")
            if name not in new or name not in old:
                side = "base" if name in old else "revision"
                lines[group].append(f"{group} only-{side} {name}")
                only[side] += 1
                only[group] += 1
            else:
                (old_rule, old_shapes), (new_rule, new_shapes) = old[name][2], new[name][2]
                if old_rule == new_rule and old_shapes == new_shapes:
                    continue
                detail = difference(old_shapes, new_shapes)
                if old_rule != new_rule:
                    detail = f"rule {old_rule} to {new_rule}, " + detail
                lines[group].append(f"{group} differ {name}: {detail}")
                differing[group] += 1
            changed.add(name)

    compared = len(set(base) & set(revision)) + len(set(base_special) & set(revision_special))
    counts = [f"routing: {compared} nets compared, {sum(differing.values())} differ, "
              f"{differing['clock']} clock nets differ, {differing['special']} supply nets differ",
              f"routing: {only['base'] + only['revision']} nets in one file only ({only['base']} in the base, "
              f"{only['revision']} in the revision), {only['clock']} of them clock nets"]
    listing = lines["clock"] + lines["special"] + lines["signal"]

    # VERDICT
    faults = []
    if lines["clock"]:
        example = lines["clock"][0].split()[2].rstrip(":")
        faults.append(f"{len(lines['clock'])} clock nets differ or are in one file only, such as {example}")
    if allowed is not None:
        refused = sorted(changed - allowed)
        listed_clocks = sorted(allowed & clocks)
        print(f"routing: {len(allowed)} nets allowed to change, {len(allowed & changed)} of them changed"
              + (f"; clock nets listed but never allowed: {' '.join(listed_clocks[:5])}" if listed_clocks else ""))
        if refused:
            faults.append(f"{len(refused)} changed nets are not allowed, such as {refused[0]}")

    print("\n".join(counts))
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as out:
            out.write("\n".join(counts + listing) + "\n")
        print(f"routing: {len(listing)} net lines in {args.report}")
    elif listing:
        print("\n".join(listing))
    if faults:
        print("FAIL routing: " + "; ".join(faults))
        return 1
    print("PASS routing: no clock net differs" + ("" if allowed is None else ", and every changed net is allowed"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
