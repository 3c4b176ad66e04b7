import argparse
import re
import sys

EDGES = ("east", "north", "south", "west")

# Orientation of a placed pin: its shapes' offsets (x, y) map to these.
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


def fail(message):
    sys.exit(f"pin_order: {message}")


def statements(text):
    text = text.replace("(", " ( ").replace(")", " ) ")
    return [part.split() for part in text.split(";")]


# Points are the integer pairs in parentheses; a MASK or SPACING value outside them is no point.
def points(words):
    found, inside = [], None
    for word in words:
        if word == "(":
            inside = []
        elif word == ")":
            if inside is None or len(inside) != 2:
                fail(f"unread point in: {' '.join(words)}")
            found.append(tuple(inside))
            inside = None
        elif inside is not None:
            inside.append(int(word))
    return found


# DEF PINS
def read_def(path):
    with open(path) as file:
        text = file.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.M)
    section = re.search(r"^\s*PINS\s+\d+\s*;(.*?)^\s*END\s+PINS", text, re.M | re.S)
    if not (units and die and section):
        fail(f"{path} lacks UNITS, DIEAREA or PINS")
    corners = points(statements(die.group(1))[0])
    die_box = (min(x for x, _ in corners), min(y for _, y in corners),
               max(x for x, _ in corners), max(y for _, y in corners))

    pins = []
    for statement in statements(section.group(1)):
        if not statement:
            continue
        if statement[0] != "-":
            fail(f"unread statement in PINS: {' '.join(statement[:6])}")
        pins.append(read_pin(statement))
    return int(units.group(1)), die_box, pins


# A pin is one '- NAME ...' statement, with its shapes grouped by PORT.
def read_pin(words):
    pin = {"name": words[1], "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    while index < len(words):
        word = words[index]
        if word == "USE":
            pin["use"] = words[index + 1]
            index += 2
        elif word == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
            index += 1
        elif word in ("LAYER", "POLYGON"):
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            layer = words[index + 1]
            end = index + 2
            while end < len(words) and words[end] != "+":
                end += 1
            coordinates = points(words[index + 2:end])
            if not coordinates:
                fail(f"{pin['name']}: a {word} without coordinates")
            port["shapes"].append((layer, coordinates))
            index = end
        elif word in ("PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            end = words.index(")", index)
            (x, y), = points(words[index + 1:end + 1])
            port["place"] = (x, y, words[end + 1])
            index = end + 2
        else:
            index += 1
    return pin


# Centre, layer and edge of one placed port.
def locate(pin, port, die_box):
    if port["place"] is None:
        fail(f"{pin['name']} is not placed")
    if not port["shapes"]:
        fail(f"{pin['name']} has no shape")
    x0, y0, orient = port["place"]
    if orient not in ORIENT:
        fail(f"{pin['name']}: unknown orientation {orient}")
    xs, ys, layers = [], [], set()
    for layer, coordinates in port["shapes"]:
        layers.add(layer)
        for x, y in coordinates:
            dx, dy = ORIENT[orient](x, y)
            xs.append(x0 + dx)
            ys.append(y0 + dy)
    if len(layers) != 1:
        fail(f"{pin['name']} has shapes on {sorted(layers)}")
    box = (min(xs), min(ys), max(xs), max(ys))
    touched = [edge for edge, hit in zip(("west", "south", "east", "north"),
               (box[0] <= die_box[0], box[1] <= die_box[1], box[2] >= die_box[2], box[3] >= die_box[3])) if hit]
    if len(touched) != 1:
        fail(f"{pin['name']} touches {len(touched)} edges of the die ({', '.join(touched) or 'none'})")
    return touched[0], layers.pop(), (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


# NETLIST PORTS
def netlist_ports(path, top):
    with open(path) as file:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", file.read(), flags=re.S)
    module = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        fail(f"{path} has no module {top}")
    ports = set()
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\b\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*);", module.group(1), re.M):
        for name in (name.strip() for name in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            else:
                ports.add(name)
    if not ports:
        fail(f"module {top} in {path} declares no ports")
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--netlist", help="every port of its top module must be listed once")
    parser.add_argument("--top", default="demap")
    parser.add_argument("--note", required=True, help="the first line, written as a comment")
    args = parser.parse_args()

    units, die_box, pins = read_def(args.def_file)

    # Supply pins are the straps over the whole block, on no edge: they stay out of the order.
    rows = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["ports"]:
            fail(f"{pin['name']} has no port")
        for port in pin["ports"]:
            edge, layer, x, y = locate(pin, port, die_box)
            rows.append((edge, y if edge in ("west", "east") else x, pin["name"], layer, x / units, y / units))
    rows.sort(key=lambda row: (EDGES.index(row[0]), row[1]))

    names = [row[2] for row in rows]
    if args.netlist:
        expected = netlist_ports(args.netlist, args.top)
        missing = sorted(expected - set(names))
        extra = sorted(set(names) - expected)
        repeated = sorted({name for name in names if names.count(name) > 1})
        for label, found in (("missing from the DEF", missing), ("not in the netlist", extra),
                             ("listed more than once", repeated)):
            if found:
                fail(f"{len(found)} ports {label}: {' '.join(found[:8])}")

    with open(args.output, "w") as file:
        file.write(f"# {args.note}\n")
        for edge, _, name, layer, x, y in rows:
            file.write(f"{edge:<6} {layer:<5} {x:9.3f} {y:9.3f}  {name}\n")

    counts = ", ".join(f"{edge} {sum(row[0] == edge for row in rows)}" for edge in EDGES)
    checked = " against the netlist" if args.netlist else ""
    print(f"pin_order: {len(set(names))} ports{checked} ({counts})")


if __name__ == "__main__":
    main()
