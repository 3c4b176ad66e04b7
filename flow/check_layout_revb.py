#!/usr/bin/env python3
import argparse
import os
import sys

from check_layout import Report, overlaps, read_lefs

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import compare_routing as routing  # noqa: E402
from compare_routing import DefError, DefFile, ORIENTS  # noqa: E402

# TARGETS
LLR_NAMES = ["llr_valid", "llr_ready", "llr_first", "llr_last"] + [f"llr_data[{bit}]" for bit in range(96)]
LLR_LAYER = "M5"
LLR_PITCH_UM = 0.48
PIN_MARGIN_UM = 1.0  # keep-out to the nearest LLR pin
MACRO_COUNT = 14

# The ECO skips tracks beside the M5 straps, so the nearest pin may sit up to one pitch further out.
END_SLACK_UM = LLR_PITCH_UM


# INPUTS
def point(statement):
    statement.take("(")
    x, y = statement.integer(), statement.integer()
    statement.take(")")
    return x, y


def orientation(statement):
    orient = statement.take()
    if orient not in ORIENTS:
        raise statement.error("expected an orientation")
    return orient


def optional_mask(statement):
    if statement.peek() == "MASK":
        statement.take()
        return statement.integer()
    return None


def read_components(def_file):
    components = {}
    for statement in def_file.statements("COMPONENTS"):
        statement.take("-")
        name = statement.take()
        master = statement.take()
        place = None
        while statement.peek() != ";":
            statement.take("+")
            key = statement.take()
            if key in ("FIXED", "COVER", "PLACED"):
                x, y = point(statement)
                place = (key, x, y, orientation(statement))
            elif key == "UNPLACED":
                place = None
            elif key in ("SOURCE", "EEQMASTER", "WEIGHT", "MASKSHIFT", "REGION"):
                statement.take()
            elif key == "HALO":
                if statement.peek() == "SOFT":
                    statement.take()
                for _ in range(4):
                    statement.integer()
            elif key == "ROUTEHALO":
                statement.integer()
                statement.take()
                statement.take()
            elif key == "FOREIGN":
                statement.take()
                point(statement)
                orientation(statement)
            elif key == "PROPERTY":
                while statement.peek() not in ("+", ";"):
                    statement.take()
                    statement.take()
            else:
                raise statement.error("unknown COMPONENTS keyword")
        statement.take(";")
        if name in components:
            raise statement.error(f"component {name} twice")
        components[name] = (master, place)
    return components


def read_pins(def_file):
    pins = {}
    for statement in def_file.statements("PINS"):
        statement.take("-")
        name = statement.take()
        statement.take("+")
        statement.take("NET")
        pin = {"net": statement.take(), "special": False, "direction": None, "use": None, "ports": []}

        def port():
            if not pin["ports"]:
                pin["ports"].append({"shapes": [], "place": None})
            return pin["ports"][-1]

        while statement.peek() != ";":
            statement.take("+")
            key = statement.take()
            if key == "SPECIAL":
                pin["special"] = True
            elif key in ("DIRECTION", "USE"):
                pin[key.lower()] = statement.take()
            elif key in ("NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
                statement.take()
            elif key == "PORT":
                pin["ports"].append({"shapes": [], "place": None})
            elif key in ("LAYER", "POLYGON"):
                layer = statement.take()
                mask = optional_mask(statement)
                if statement.peek() in ("SPACING", "DESIGNRULEWIDTH"):
                    statement.take()
                    statement.integer()
                points = []
                while statement.peek() == "(":
                    points.append(point(statement))
                if len(points) < 2 or (key == "LAYER" and len(points) != 2):
                    raise statement.error(f"a pin {key} of {len(points)} points")
                port()["shapes"].append((layer, mask, tuple(points)))
            elif key == "VIA":
                via = statement.take()
                mask = optional_mask(statement)
                port()["shapes"].append(("via " + via, mask, (point(statement),)))
            elif key in ("FIXED", "PLACED", "COVER"):
                x, y = point(statement)
                port()["place"] = (key, x, y, orientation(statement))
            elif key.startswith("ANTENNA"):
                statement.take()
                if statement.peek() == "LAYER":
                    statement.take()
                    statement.take()
            else:
                raise statement.error("unknown PINS keyword")
        statement.take(";")
        if name in pins:
            raise statement.error(f"pin {name} twice")
        pins[name] = pin
    return pins


def read_blockages(def_file):
    blockages = []
    for statement in def_file.statements("BLOCKAGES"):
        statement.take("-")
        kind = statement.take()
        if kind not in ("LAYER", "PLACEMENT"):
            raise statement.error("unknown blockage")
        layer = statement.take() if kind == "LAYER" else None
        soft = False
        boxes = []
        while statement.peek() != ";":
            word = statement.take()
            if word == "+":
                key = statement.take()
                if key in ("SOFT", "SLOTS", "FILLS", "PUSHDOWN", "EXCEPTPGNET"):
                    soft = soft or key == "SOFT"
                elif key in ("PARTIAL", "SPACING", "DESIGNRULEWIDTH", "MASK", "COMPONENT"):
                    soft = soft or key == "PARTIAL"
                    statement.take()
                else:
                    raise statement.error("unknown BLOCKAGES keyword")
            elif word in ("RECT", "POLYGON"):
                points = []
                while statement.peek() == "(":
                    points.append(point(statement))
                if len(points) < 2 or (word == "RECT" and len(points) != 2):
                    raise statement.error(f"a {word} of {len(points)} points")
                boxes.append(bounding(points))
            else:
                raise statement.error("unknown BLOCKAGES word")
        statement.take(";")
        blockages.append((kind, layer, soft, boxes))
    return blockages


def read_rules(def_file):
    rules = {}
    for statement in def_file.statements("NONDEFAULTRULES"):
        statement.take("-")
        name = statement.take()
        widths = {}
        while statement.peek() != ";":
            statement.take("+")
            key = statement.take()
            if key == "LAYER":
                layer = statement.take()
                statement.take("WIDTH")
                widths[layer] = statement.integer()
                while statement.peek() in ("DIAGWIDTH", "SPACING", "WIREEXT"):
                    statement.take()
                    statement.integer()
            elif key in ("VIA", "VIARULE"):
                statement.take()
            elif key == "MINCUTS":
                statement.take()
                statement.integer()
            elif key == "HARDSPACING":
                pass
            elif key == "PROPERTY":
                while statement.peek() not in ("+", ";"):
                    statement.take()
                    statement.take()
            else:
                raise statement.error("unknown NONDEFAULTRULES keyword")
        statement.take(";")
        rules[name] = widths
    return rules


# GEOMETRY
def bounding(points):
    xs, ys = [p[0] for p in points], [p[1] for p in points]
    return (min(xs), min(ys), max(xs), max(ys))


def turn(x, y, orient):
    return {"N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
            "FN": (-x, y), "FW": (-y, -x), "FS": (x, -y), "FE": (y, x)}[orient]


def placed_box(box, at, orient):
    corners = [turn(x, y, orient) for x in (box[0], box[2]) for y in (box[1], box[3])]
    return bounding([(at[0] + x, at[1] + y) for x, y in corners])


def pin_box(pin):
    boxes = []
    for port in pin["ports"]:
        if port["place"] is None:
            return None
        _, x, y, orient = port["place"]
        for layer, _, points in port["shapes"]:
            if layer.startswith("via "):
                return None
            boxes.append(placed_box(bounding(points), (x, y), orient))
    return bounding([(b[0], b[1]) for b in boxes] + [(b[2], b[3]) for b in boxes]) if boxes else None


def pin_layers(pin):
    return {layer for port in pin["ports"] for layer, _, _ in port["shapes"]}


class WireShapes:
    """Boxes of the wires, patches and vias of nets, with widths from the rules and the technology."""

    def __init__(self, technology, def_vias, rules):
        self.widths = technology["widths"]
        self.vias = dict(technology["vias"])
        self.vias.update(def_vias)
        self.rules = rules

    def width(self, net, layer, options):
        if net.special:
            return options[0]
        if "TAPER" in options:
            return self.widths[layer]
        taper = [value for option in options if isinstance(option, tuple) and option[0] == "TAPERRULE"
                 for value in option[1:]]
        rule = taper[0] if taper else net.rule
        if rule is not None:
            if rule not in self.rules:
                raise DefError(f"net {net.name} uses the undefined rule {rule}")
            return self.rules[rule].get(layer, self.widths[layer])
        return self.widths[layer]

    def box(self, net, shape):
        kind = shape[0]
        if kind == "wire":
            _, layer, width_spec, _, start, end = shape
            if layer not in self.widths:
                raise DefError(f"net {net.name} has a wire on {layer}, which has no width in the technology LEF")
            half = self.width(net, layer, width_spec) / 2
            # Regular wires extend half their width past their points, special wires end flush.
            ends = [half if p[2] is None and not net.special else (p[2] or 0) for p in (start, end)]
            (x1, y1, _), (x2, y2, _) = start, end
            if y1 == y2 and x1 != x2:
                low, high = sorted([(x1, ends[0]), (x2, ends[1])])
                return (low[0] - low[1], y1 - half, high[0] + high[1], y1 + half)
            low, high = sorted([(y1, ends[0]), (y2, ends[1])])
            return (x1 - half, low[0] - low[1], x1 + half, high[0] + high[1])
        if kind == "via":
            _, via, orient, _, at = shape
            if via not in self.vias:
                raise DefError(f"net {net.name} uses the undefined via {via}")
            layers = self.vias[via].values()
            outline = bounding([(b[0], b[1]) for b in layers] + [(b[2], b[3]) for b in layers])
            return placed_box(outline, at, orient)
        if kind == "rect":
            return shape[3]
        return bounding(shape[3])


# CHECKS
def keepout_and_band(blockages, die):
    corner = [box for kind, _, soft, boxes in blockages if kind == "PLACEMENT" and not soft for box in boxes
              if box[2] == die[2] and box[1] == die[1]]
    band = [box for kind, _, soft, boxes in blockages if kind == "PLACEMENT" and soft for box in boxes
            if box[1] == die[1]]
    return corner, band


def check_llr(report, base_pins, pins, die, keepout, band, units):
    um = 1.0 / units
    middle = (die[0] + die[2]) / 2
    faults = []
    found = sorted(name for name in pins if name.startswith("llr_"))
    missing = sorted(set(LLR_NAMES) - set(found))
    extra = sorted(set(found) - set(LLR_NAMES))
    if missing:
        faults.append(f"{len(missing)} LLR ports missing, such as {missing[0]}")
    if extra:
        faults.append(f"unexpected LLR ports {' '.join(extra[:4])}")
    centres = {}
    wrong = set()
    for name in sorted(set(found) & set(LLR_NAMES)):
        box = pin_box(pins[name])
        if box is None:
            faults.append(f"{name} unplaced")
            continue
        x = (box[0] + box[2]) / 2
        layers = pin_layers(pins[name])
        if box[1] != die[1]:
            edge = min((("west", box[0] - die[0]), ("east", die[2] - box[2]), ("north", die[3] - box[3])),
                       key=lambda side: side[1])[0]
            faults.append(f"{name} off the south edge, at ({x * um:.3f}, {box[1] * um:.3f}) um near the {edge} edge")
        elif x < middle:
            faults.append(f"{name} in the west half of the south edge, at x {x * um:.3f} um "
                          f"(east half from {middle * um:.3f} um)")
        elif box[0] < band[0]:
            faults.append(f"{name} west of the band, at x {x * um:.3f} um (band from {band[0] * um:.3f} um)")
        elif box[2] > keepout[0]:
            faults.append(f"{name} reaches into the keep-out, at x {x * um:.3f} um")
        if layers != {LLR_LAYER}:
            faults.append(f"{name} on {' '.join(sorted(layers))}, not {LLR_LAYER}")
        if faults and faults[-1].startswith(name + " "):
            wrong.add(name)
        centres[name] = x
    span = f"{min(centres.values()) * um:.3f} to {max(centres.values()) * um:.3f} um" if centres else "none placed"
    report.check("llr pins", not faults and len(centres) == len(LLR_NAMES),
                 f"{len(centres) - len(wrong)} of {len(LLR_NAMES)} LLR pins on {LLR_LAYER} along the south edge "
                 f"in its east half and the band ({band[0] * um:.3f} to {band[2] * um:.3f} um), x {span}"
                 + (": " + "; ".join(faults[:4]) if faults else ""))

    # ORDER AND PITCH
    # The base bus runs up the east edge from the keep-out, the ECO's runs west along the south edge.
    faults = []
    base_order = sorted((pin_box(base_pins[n])[1], n) for n in LLR_NAMES if n in base_pins and pin_box(base_pins[n]))
    base_order = [n for _, n in base_order]
    order = [n for _, n in sorted(((-x, n) for n, x in centres.items()))]
    if base_order != order:
        wrong = next((i for i, (a, b) in enumerate(zip(base_order, order)) if a != b), min(len(order), len(base_order)))
        faults.append(f"order differs from the base at place {wrong + 1} from the keep-out: "
                      f"{order[wrong] if wrong < len(order) else '-'} where the base has "
                      f"{base_order[wrong] if wrong < len(base_order) else '-'}")
    gaps = [centres[a] - centres[b] for a, b in zip(order, order[1:])]
    close = [(order[i], order[i + 1], gap) for i, gap in enumerate(gaps) if gap < LLR_PITCH_UM * units - 0.5]
    if close:
        faults.append(f"{len(close)} pairs closer than {LLR_PITCH_UM} um, such as {close[0][0]} and {close[0][1]} "
                      f"at {close[0][2] * um:.3f} um")
    report.check("llr order", not faults and bool(gaps),
                 f"base order from the keep-out ({order[0] if order else '-'} nearest, "
                 f"{order[-1] if order else '-'} furthest), pitch {min(gaps, default=0) * um:.3f} to "
                 f"{max(gaps, default=0) * um:.3f} um against at least {LLR_PITCH_UM} um"
                 + (": " + "; ".join(faults) if faults else ""))

    # BUS END
    if centres:
        nearest = max(centres, key=centres.get)
        distance = (keepout[0] - centres[nearest]) * um
        ok = PIN_MARGIN_UM - 1e-6 <= distance <= PIN_MARGIN_UM + END_SLACK_UM + 1e-6
        report.check("llr end", ok, f"{nearest} {distance:.3f} um west of the keep-out's west edge at "
                     f"{keepout[0] * um:.3f} um, against {PIN_MARGIN_UM:g} to {PIN_MARGIN_UM + END_SLACK_UM:g} um")
    else:
        report.check("llr end", False, "no LLR pin placed")


def check_other_pins(report, base_pins, pins, units):
    faults = []
    others = sorted(name for name in base_pins if name not in LLR_NAMES)
    for name in others:
        if name not in pins:
            faults.append(f"{name} missing")
        elif pins[name] != base_pins[name]:
            old, new = pin_box(base_pins[name]), pin_box(pins[name])
            where = " changed"
            if old and new and old != new:
                where = (f" moved from ({old[0] / units:.3f}, {old[1] / units:.3f}) to "
                         f"({new[0] / units:.3f}, {new[1] / units:.3f}) um")
            faults.append(f"{name}{where}")
    added = sorted(set(pins) - set(base_pins) - set(LLR_NAMES))
    faults.extend(f"{name} added" for name in added)
    identical = sum(1 for name in others if pins.get(name) == base_pins[name])
    report.check("other pins", not faults and bool(others),
                 f"{identical} of {len(others)} pins other than the LLR bus identical to the base in net, "
                 f"layer, place and shape"
                 + (": " + "; ".join(faults[:4]) if faults else ""))


def check_macros(report, base_components, components, masters, units):
    def macros(table):
        return {name: entry for name, entry in table.items() if masters[entry[0]]["block"]}

    base, now = macros(base_components), macros(components)
    faults = []
    for name in sorted(set(base) | set(now)):
        if name not in now:
            faults.append(f"{name} missing")
        elif name not in base:
            faults.append(f"{name} added")
        elif base[name] != now[name]:
            (old_master, old), (new_master, new) = base[name], now[name]
            if old_master != new_master:
                faults.append(f"{name} is {new_master}, not {old_master}")
            if old and new and old[1:3] != new[1:3]:
                faults.append(f"{name} moved by ({(new[1] - old[1]) / units:.3f}, {(new[2] - old[2]) / units:.3f}) um")
            if old and new and old[3] != new[3]:
                faults.append(f"{name} turned from {old[3]} to {new[3]}")
            if (old is None) != (new is None) or (old and new and old[0] != new[0]):
                faults.append(f"{name} is {new[0] if new else 'UNPLACED'}, not {old[0] if old else 'UNPLACED'}")
    ok = not faults and len(base) == MACRO_COUNT and len(now) == MACRO_COUNT
    report.check("macros", ok, f"{len(now)} macros against {len(base)} in the base and {MACRO_COUNT} planned, "
                 "identical in name, master, place and orientation" + (": " + "; ".join(faults[:4]) if faults else ""))


def check_keepout(report, keepout, components, masters, pins, def_file, technology, units):
    faults = []
    cells = 0
    for name, (master, place) in components.items():
        if place is None:
            continue
        width, height = (round(v * units) for v in masters[master]["size"])
        if place[3] in ("E", "W", "FE", "FW"):
            width, height = height, width
        if overlaps((place[1], place[2], place[1] + width, place[2] + height), keepout):
            cells += 1
            faults.append(f"cell {name} ({master}) at ({place[1] / units:.3f}, {place[2] / units:.3f}) um")
    pins_inside = [name for name, pin in pins.items() for port in pin["ports"] if port["place"]
                   for layer, _, points in port["shapes"]
                   if overlaps(placed_box(bounding(points), port["place"][1:3], port["place"][3]), keepout)]
    faults.extend(f"pin {name}" for name in sorted(set(pins_inside)))

    def_vias = routing.via_definitions(def_file)
    shapes = WireShapes(technology, def_vias, read_rules(def_file))
    via_layers = routing.ViaLayers(def_vias, None, units)
    via_layers.technology = technology
    wires = {True: 0, False: 0}
    counted = 0
    for special in (True, False):
        for net in routing.read_nets(def_file, via_layers, special):
            for shape in net.shapes:
                counted += 1
                box = shapes.box(net, shape)
                if overlaps(box, keepout):
                    wires[special] += 1
                    if wires[special] <= 3:
                        what = shape[1] if shape[0] == "via" else f"{shape[1]} {shape[0]}"
                        faults.append(f"{'supply' if special else 'signal'} net {net.name} {what} at "
                                      f"({box[0] / units:.3f}, {box[1] / units:.3f}) um")
    report.check("keep-out", not faults,
                 f"({keepout[0] / units:.3f}, {keepout[1] / units:.3f}) to ({keepout[2] / units:.3f}, "
                 f"{keepout[3] / units:.3f}) um: {cells} cells, {len(set(pins_inside))} pins, {wires[True]} supply "
                 f"and {wires[False]} signal wire shapes inside, of {counted} shapes"
                 + (": " + "; ".join(faults[:4]) if faults else ""))


def main():
    parser = argparse.ArgumentParser(description="Holds revision B's routed DEF to the floorplan and the "
                                                 "LLR bus rules, against the base routed DEF.")
    parser.add_argument("base_def")
    parser.add_argument("revision_def")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7", "lef"))
    args = parser.parse_args()

    report = Report()
    try:
        masters = read_lefs(args.lef_dir)
        base_file = DefFile(args.base_def, {"COMPONENTS", "PINS"})
        revision_file = DefFile(args.revision_def, {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES",
                                                    "SPECIALNETS", "NETS"})
        units = revision_file.units
        if base_file.units != units or base_file.die != revision_file.die:
            raise DefError("the two DEFs differ in units or die area")
        technology = routing.read_technology(routing.technology_lef(args.lef_dir), units)
        base_components, components = read_components(base_file), read_components(revision_file)
        base_pins, pins = read_pins(base_file), read_pins(revision_file)
        for master in {m for m, _ in base_components.values()} | {m for m, _ in components.values()}:
            if master not in masters:
                raise DefError(f"master {master} has no LEF in {args.lef_dir}")

        # KEEP-OUT
        corner, band = keepout_and_band(read_blockages(revision_file), revision_file.die)
        if len(corner) != 1:
            raise DefError(f"{len(corner)} hard placement blockages in the southeast corner, not one")
        if len(band) != 1:
            raise DefError(f"{len(band)} soft placement blockages along the south edge, not one")
        keepout, band = corner[0], band[0]

        check_llr(report, base_pins, pins, revision_file.die, keepout, band, units)
        check_other_pins(report, base_pins, pins, units)
        check_macros(report, base_components, components, masters, units)
        check_keepout(report, keepout, components, masters, pins, revision_file, technology, units)
    except (OSError, KeyError, ValueError, IndexError, DefError) as error:
        report.check("inputs", False, f"{type(error).__name__}: {error}")
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
