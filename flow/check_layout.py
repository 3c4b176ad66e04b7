#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

# TARGETS
START_UTILIZATION = 48.0  # percent, cells and macros of the netlist over the core
ASPECT_RATIO = 1.4
KEEPOUT_UM = 15.0
TOP_SIGNAL_LAYER = 7
CHAIN_CLOCKS = ["demap_clk"] * 7 + ["dec_clk"]
ASYNC_INPUTS = {"demap_rst_n", "dec_rst_n"}
PIN_SIDES = [(r"^tone_", "west"), (r"^llr_", "east"), (r"^(scan_|demap_clk$|dec_clk$|demap_rst_n$|dec_rst_n$)", "north")]

UTILIZATION_TOLERANCE = 0.5  # percent, for the snap of the outline to rows and sites
ASPECT_TOLERANCE = 0.01
EDGE_TOLERANCE = 0.2  # um between a pin's centre and its edge
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")


# INPUTS
def read_settings(path):
    settings = {}
    for line in open(path):
        found = re.match(r"set (\w+) (.*?)\s*(;#.*)?$", line)
        if found:
            value = found.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            settings[found.group(1)] = value
    return settings


def read_lefs(folder):
    masters = {}
    for path in glob.glob(os.path.join(folder, "*.lef")):
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                pins[pin] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
            masters[name] = {
                "size": (float(size.group(1)), float(size.group(2))),
                "block": "CLASS BLOCK" in body,
                "pins": pins,
            }
    return masters


def manufacturing_grid(folder):
    for path in glob.glob(os.path.join(folder, "*tech*.lef")):
        found = re.search(r"MANUFACTURINGGRID ([\d.]+)", open(path).read())
        if found:
            return float(found.group(1))
    raise ValueError(f"no MANUFACTURINGGRID in a technology LEF of {folder}")


def def_sections(text):
    return {name: body for name, body in re.findall(r"^(\w+) \d+ ;\n(.*?)^END \1", text, re.S | re.M)}


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    sections = def_sections(text)
    layout = {"die": die, "units": units, "components": {}, "pins": {}, "blockages": [], "nets": {}, "rows": [], "special": []}
    for name, master, rest in re.findall(r"^\s*- (\S+) (\S+)(.*?);", sections["COMPONENTS"], re.S | re.M):
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", rest)
        if place:
            layout["components"][name] = (master, int(place.group(2)) / units, int(place.group(3)) / units,
                                          place.group(4), place.group(1))
        else:
            layout["components"][name] = (master, None, None, None, "UNPLACED")
    for entry in re.findall(r"^\s*- (.*?);", sections["PINS"], re.S | re.M):
        name = entry.split()[0]
        use = re.search(r"\+ USE (\w+)", entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", entry)
        layout["pins"][name] = {
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "INPUT",
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
        }
    for entry in re.findall(r"^\s*- (.*?);", sections.get("BLOCKAGES", ""), re.S | re.M):
        box = [int(v) / units for v in re.search(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry).groups()]
        kind = entry.split()[0]
        layer = entry.split()[1] if kind == "LAYER" else None
        layout["blockages"].append((kind, layer, "SOFT" in entry or "PARTIAL" in entry, box))
    for entry in re.findall(r"^\s*- (.*?);", sections["NETS"], re.S | re.M):
        name = entry.split()[0]
        layout["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", entry)
    for row in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y, count, step = (int(v) for v in row)
        layout["rows"].append((x / units, y / units, (x + count * step) / units))
    for layer, x0, y0, x1, y1 in re.findall(
            r"(M\d) \d+ \+ SHAPE \w+ \( (\d+) (\d+) \) \( (\S+) (\S+) \)", sections.get("SPECIALNETS", "")):
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        layout["special"].append((layer, [int(v) / units for v in (x0, y0, x1, y1)]))
    return layout


def synthesized_cells(path):
    cells = {}
    for master in re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(\s*$", open(path).read(), re.M):
        cells[master] = cells.get(master, 0) + 1
    return cells


# NETLIST
class Netlist:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.driver = {}
        self.loads = {}
        self.pin_net = {}
        for net, terms in layout["nets"].items():
            for owner, pin in terms:
                if owner == "PIN":
                    if layout["pins"][pin]["direction"] == "INPUT":
                        self.driver[net] = ("port", pin)
                    else:
                        self.loads.setdefault(net, []).append(("port", pin))
                    continue
                master = layout["components"][owner][0]
                direction = masters[master]["pins"].get(pin, ("INPUT", "SIGNAL"))[0]
                self.pin_net[(owner, pin)] = net
                if direction == "OUTPUT":
                    self.driver[net] = (owner, pin)
                else:
                    self.loads.setdefault(net, []).append((owner, pin))

    def master(self, inst):
        return self.layout["components"][inst][0]

    def signal_pins(self, inst, direction):
        pins = self.masters[self.master(inst)]["pins"]
        return [p for p, (d, use) in pins.items() if d == direction and use == "SIGNAL"]

    def single_input(self, inst):
        inputs = self.signal_pins(inst, "INPUT")
        if len(inputs) == 1 and len(self.signal_pins(inst, "OUTPUT")) == 1:
            return inputs[0]
        return None

    def clock_root(self, inst):
        net = self.pin_net.get((inst, "CLK"))
        for _ in range(64):
            kind, pin = self.driver.get(net, (None, None))
            if kind == "port":
                return pin
            if kind is None:
                return None
            if CLOCK_GATE.match(self.master(kind)):
                net = self.pin_net.get((kind, "CLK"))
                continue
            single = self.single_input(kind)
            if single is None:
                return None
            net = self.pin_net.get((kind, single))
        return None

    def through_buffers(self, net):
        """The flop SI pins and ports that a net reaches through buffers and inverters."""
        reached = []
        for owner, pin in self.loads.get(net, []):
            if owner == "port":
                reached.append(("port", pin))
            elif pin == "SI" and SEQUENTIAL.match(self.master(owner)):
                reached.append((owner, pin))
            elif self.single_input(owner) == pin:
                output = self.signal_pins(owner, "OUTPUT")[0]
                reached.extend(self.through_buffers(self.pin_net.get((owner, output))))
        return reached


# CHECKS
class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def check_outline(report, layout, masters, synth):
    x0, y0, x1, y1 = layout["die"]
    width, height = x1 - x0, y1 - y0
    report.check("outline", abs(width / height - ASPECT_RATIO) <= ASPECT_TOLERANCE * ASPECT_RATIO,
                 f"{width:.3f} x {height:.3f} um, {width / height:.3f}:1 against {ASPECT_RATIO}:1")
    area = 0.0
    for master, count in synth.items():
        if master not in masters:
            report.check("utilization", False, f"{master} of the netlist has no LEF")
            return
        w, h = masters[master]["size"]
        area += w * h * count
    utilization = 100.0 * area / (width * height)
    report.check("utilization", abs(utilization - START_UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"{utilization:.2f}% at start (cells and macros of the netlist) against {START_UTILIZATION:g}%")
    placed = sum(masters[m]["size"][0] * masters[m]["size"][1] for m, *_ in layout["components"].values())
    print(f"     placed utilization {100.0 * placed / (width * height):.2f}% with taps and repair")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_keepout(report, layout, masters):
    size = KEEPOUT_UM
    x0, y0, x1, y1 = layout["die"]
    keepout = (x1 - size, y0, x1, y0 + size)
    faults = []
    hard = [b for kind, _, soft, b in layout["blockages"] if kind == "PLACEMENT" and not soft]
    if not any(b[0] <= keepout[0] and b[1] <= keepout[1] and b[2] >= keepout[2] and b[3] >= keepout[3] for b in hard):
        faults.append("no hard placement blockage covers it")
    layers = {layer for kind, layer, _, b in layout["blockages"] if kind == "LAYER" and
              b[0] <= keepout[0] and b[1] <= keepout[1] and b[2] >= keepout[2] and b[3] >= keepout[3]}
    missing = [f"M{i}" for i in range(1, 10) if f"M{i}" not in layers]
    if missing:
        faults.append("no routing blockage on " + " ".join(missing))
    for name, (master, x, y, orient, status) in layout["components"].items():
        if x is None:
            continue
        w, h = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if overlaps((x, y, x + w, y + h), keepout):
            faults.append(f"{name} inside")
    for layer, box in layout["special"]:
        lo = (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
        if overlaps(lo, keepout):
            faults.append(f"supply wire on {layer} inside")
    for x, y, end in layout["rows"]:
        if y < keepout[3] and end > keepout[0]:
            faults.append(f"row at y {y} enters")
    report.check("keep-out", not faults,
                 f"{size:g} x {size:g} um at the southeast corner" + (": " + "; ".join(faults[:5]) if faults else ""))


def pin_edge(at, die):
    x, y = at
    sides = {"west": abs(x - die[0]), "east": abs(x - die[2]), "south": abs(y - die[1]), "north": abs(y - die[3])}
    side = min(sides, key=sides.get)
    return side if sides[side] <= EDGE_TOLERANCE else None


def bit_index(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found.group(1)) if found else None


def check_pins(report, layout):
    wanted = [(re.compile(pattern), side) for pattern, side in PIN_SIDES]
    faults = []
    south = []
    for name, pin in layout["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        if pin["at"] is None:
            faults.append(f"{name} unplaced")
            continue
        edge = pin_edge(pin["at"], layout["die"])
        if edge == "south":
            south.append(name)
        side = next((s for pattern, s in wanted if pattern.match(name)), None)
        if side is None:
            faults.append(f"{name} belongs to no edge")
        elif edge != side:
            faults.append(f"{name} on the {edge} edge, not {side}")
    tone = sorted((bit_index(n), layout["pins"][n]["at"][1]) for n in layout["pins"]
                  if n.startswith("tone_data[") and layout["pins"][n]["at"])
    if any(b[1] >= a[1] for a, b in zip(tone, tone[1:])):
        faults.append("tone_data out of bit order down the west edge")
    report.check("pin sides", not faults, "tone_* west in bit order, llr_* east, clocks resets scan_* north"
                 + (": " + "; ".join(faults[:6]) if faults else ""))
    report.check("south edge", not south, f"{len(south)} signal pins" + (": " + " ".join(south[:6]) if south else ""))


def check_macros(report, layout, masters, grid):
    faults = []
    boxes = []
    for name, (master, x, y, orient, status) in layout["components"].items():
        if not masters[master]["block"]:
            continue
        w, h = masters[master]["size"]
        if x is None or status not in ("FIXED", "FIRM", "PLACED"):
            faults.append(f"{name} unplaced")
            continue
        if orient not in ("N", "FN"):
            faults.append(f"{name} is {orient}")
        step = round(grid * layout["units"])
        if round(x * layout["units"]) % step or round(y * layout["units"]) % step:
            faults.append(f"{name} off the {grid * 1000:g} nm grid")
        box = (x, y, x + w, y + h)
        die = layout["die"]
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            faults.append(f"{name} outside the core")
        faults.extend(f"{name} overlaps {other}" for other, b in boxes if overlaps(box, b))
        boxes.append((name, box))
    report.check("macros", not faults and boxes, f"{len(boxes)} macros, R0 or MY, on the grid"
                 + (": " + "; ".join(faults[:6]) if faults else ""))


def check_chains(report, layout, masters):
    netlist = Netlist(layout, masters)
    flops = [n for n, c in layout["components"].items() if SEQUENTIAL.match(c[0])]
    clocks = {n: netlist.clock_root(n) for n in flops}
    domains = dict(enumerate(CHAIN_CLOCKS))
    asynchronous = ASYNC_INPUTS

    sources = {}

    def net_sources(net):
        if net in sources:
            return sources[net]
        sources[net] = set()
        kind, pin = netlist.driver.get(net, (None, None))
        found = set()
        if kind == "port":
            found = {"async"} if pin in asynchronous else set()
        elif kind is not None:
            master = netlist.master(kind)
            if kind in clocks:
                found = {clocks[kind]}
            elif not masters[master]["block"] and not CLOCK_GATE.match(master):
                for input_pin in netlist.signal_pins(kind, "INPUT"):
                    found |= net_sources(netlist.pin_net.get((kind, input_pin)))
        sources[net] = found
        return found

    sys.setrecursionlimit(100000)
    on_chain = {}
    faults = []
    lengths = []
    for index in range(len(CHAIN_CLOCKS)):
        start = f"scan_in[{index}]"
        net = next((n for n, terms in layout["nets"].items() if ("PIN", start) in terms), None)
        chain = []
        ended = False
        while net is not None and len(chain) <= len(flops):
            reached = netlist.through_buffers(net)
            ports = [p for kind, p in reached if kind == "port"]
            cells = [kind for kind, p in reached if kind != "port"]
            if f"scan_out[{index}]" in ports:
                ended = True
                break
            if len(cells) != 1:
                faults.append(f"chain {index} forks or stops after {len(chain)} flops")
                break
            chain.append(cells[0])
            net = netlist.pin_net.get((cells[0], "QN")) or netlist.pin_net.get((cells[0], "Q"))
        if not ended:
            faults.append(f"chain {index} does not reach scan_out[{index}]")
        for flop in chain:
            if flop in on_chain:
                faults.append(f"{flop} on chains {on_chain[flop]} and {index}")
            on_chain[flop] = index
        wrong = [f for f in chain if clocks.get(f) != domains.get(index)]
        if wrong:
            faults.append(f"chain {index} holds {len(wrong)} flops not on {domains.get(index)}, such as {wrong[0]}")
        if chain:
            last = chain[-1]
            d_net = netlist.pin_net.get((last, "D"))
            if any(s != clocks.get(last) for s in net_sources(d_net)):
                faults.append(f"chain {index} ends on the synchronizer stage {last}")
        lengths.append(len(chain))
    missing = [f for f in flops if f not in on_chain]
    if missing:
        faults.append(f"{len(missing)} flops on no chain, such as {missing[0]}")
    report.check("scan chains", not faults,
                 f"{len(lengths)} chains of {lengths}, {len(on_chain)} of {len(flops)} flops"
                 + (": " + "; ".join(faults[:6]) if faults else ""))


def layer_number(name):
    found = re.match(r"M(\d+)$", name)
    return int(found.group(1)) if found else None


def check_settings(report, layout, settings):
    faults = []
    expected = {"start_utilization": START_UTILIZATION / 100, "aspect_ratio": ASPECT_RATIO,
                "keepout_size": KEEPOUT_UM, "scan_chains": len(CHAIN_CLOCKS)}
    for key, value in expected.items():
        if float(settings.get(key, "nan")) != value:
            faults.append(f"{key} is {settings.get(key)}, not {value:g}")
    chains = {}
    for clock, indices in re.findall(r"(\w+) \{([\d ]+)\}", settings.get("scan_chains_by_clock", "")):
        chains.update((int(index), clock) for index in indices.split())
    if chains != dict(enumerate(CHAIN_CLOCKS)):
        faults.append(f"scan_chains_by_clock is {settings.get('scan_chains_by_clock')}")
    if set(settings.get("async_inputs", "").split()) != ASYNC_INPUTS:
        faults.append(f"async_inputs is {settings.get('async_inputs')}")
    for key in ("signal_layers", "clock_layers"):
        low, high = (layer_number(v) for v in settings.get(key, "-").split("-"))
        if low is None or high is None or low < 1 or high > TOP_SIGNAL_LAYER:
            faults.append(f"{key} is {settings.get(key)}")
    for name, pin in layout["pins"].items():
        number = layer_number(pin["layer"] or "")
        if pin["use"] == "SIGNAL" and (number is None or number > TOP_SIGNAL_LAYER):
            faults.append(f"pin {name} on {pin['layer']}")
    report.check("settings", not faults,
                 f"signals on {settings.get('signal_layers')}, clocks on {settings.get('clock_layers')}, "
                 f"within M1 to M{TOP_SIGNAL_LAYER}; outline, keep-out and chains as targeted"
                 + (": " + "; ".join(faults[:6]) if faults else ""))


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the flow's settings to the "
                                                 "floorplan and scan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--netlist", help="synthesized netlist; default 1_synth.v beside the DEF")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7", "lef"))
    args = parser.parse_args()
    netlist = args.netlist or os.path.join(os.path.dirname(args.def_file), "1_synth.v")

    report = Report()
    try:
        settings = read_settings(args.settings)
        masters = read_lefs(args.lef_dir)
        layout = read_def(args.def_file)
        synth = synthesized_cells(netlist)
        check_outline(report, layout, masters, synth)
        check_keepout(report, layout, masters)
        check_pins(report, layout)
        check_macros(report, layout, masters, manufacturing_grid(args.lef_dir))
        check_chains(report, layout, masters)
        check_settings(report, layout, settings)
    except (OSError, KeyError, AttributeError, ValueError, IndexError) as error:
        report.check("inputs", False, f"{type(error).__name__}: {error}")
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
