#!/usr/bin/env python3
"""Holds the wide channel store's DEF to the compact derivative's slot, pins and macros.

The die must be the slot, the southeast keep-out the block's 15 x 15 um corner with no cell, pin or
wire in it, and every signal pin on revision B's edge and layer in revision B's order and at the
place and on the layer that the compact derivative's pin-order view gives. The 12 macros must stand
at the places and in the orientations of the specification's table (--macros: name, x and y in um,
DEF orientation, a macro a line). No macro's footprint, widened by 1 um on every side, may overlap
a signal pin's shape.
"""
import argparse
import os
import sys

from check_layout import Report, read_lefs
from check_layout_compact import KEEPOUT_UM, check_pins, pin_edges, read_pin_order
from check_layout_revb import check_keepout, keepout_and_band, pin_box, read_blockages, read_components, read_pins

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import compare_routing as routing  # noqa: E402
from compare_routing import DefError, DefFile  # noqa: E402

MACRO_COUNT = 12
PIN_CLEARANCE_UM = 1.0


def macro_boxes(components, masters):
    """Each macro's master, place and footprint in DEF units."""
    found = {}
    for name, (master, place) in components.items():
        if not masters[master]["block"]:
            continue
        box = None
        if place is not None:
            width, height = masters[master]["size"]
            if place[3] in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (place[1], place[2], place[1] + round(width * masters.units), place[2] + round(height * masters.units))
        found[name] = (master, place, box)
    return found


class Masters(dict):
    units = 1000


def read_macro_table(path, units):
    """The specification's macro places: name, x and y in um and DEF orientation, a macro a line."""
    found = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 4:
                raise DefError(f"{path}:{number}: not a macro line")
            name, x, y, orient = fields
            found[name] = ("FIXED", round(float(x) * units), round(float(y) * units), orient)
    if len(found) != MACRO_COUNT:
        raise DefError(f"{path} lists {len(found)} macros, not {MACRO_COUNT}")
    return found


def check_macros(report, macros, expected, die, units):
    """Every macro at the table's place and orientation, inside the outline, apart from the others."""
    faults = [f"{name} missing" for name in sorted(set(expected) - set(macros))]
    faults += [f"{name} added" for name in sorted(set(macros) - set(expected))]
    for name in sorted(set(expected) & set(macros)):
        master, place, box = macros[name]
        if place != expected[name]:
            faults.append(f"{name} {master} at {describe(place, units)}, the specification's "
                          f"{describe(expected[name], units)}")
        if box is not None and (box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]):
            faults.append(f"{name} leaves the outline")
    names = sorted(name for name in macros if macros[name][2] is not None)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = macros[first][2], macros[second][2]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                faults.append(f"{first} overlaps {second}")
    report.check("macros", not faults and len(macros) == MACRO_COUNT,
                 f"{len(macros)} macros of {MACRO_COUNT} at the specification's places and orientations"
                 + (": " + "; ".join(faults[:4]) if faults else ""))


def describe(place, units):
    if place is None:
        return "no place"
    return f"{place[0]} ({place[1] / units:.3f}, {place[2] / units:.3f}) {place[3]}"


def check_pins_under_macros(report, macros, pins, units):
    """No macro's footprint, widened by the clearance, overlaps a signal pin's shape."""
    margin = round(PIN_CLEARANCE_UM * units)
    faults = []
    checked = 0
    for name, pin in sorted(pins.items()):
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        box = pin_box(pin)
        if box is None:
            raise DefError(f"pin {name} has no placed shape")
        checked += 1
        for macro, (_, _, footprint) in sorted(macros.items()):
            if footprint is None:
                continue
            wide = (footprint[0] - margin, footprint[1] - margin, footprint[2] + margin, footprint[3] + margin)
            if wide[0] < box[2] and box[0] < wide[2] and wide[1] < box[3] and box[1] < wide[3]:
                faults.append(f"{macro} within {PIN_CLEARANCE_UM} um of {name}")
    report.check("macros under pins", checked > 0 and not faults,
                 f"{checked} signal pins against {len(macros)} macros widened by {PIN_CLEARANCE_UM} um"
                 + (": " + "; ".join(faults[:4]) if faults else ""))


def read_places(path):
    """The compact derivative's pin-order view: edge, layer, x and y of each pin's centre in um, name."""
    found = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 5:
                raise DefError(f"{path}:{number}: not a pin-order line")
            _, layer, x, y, name = fields
            found[name] = (layer, round(float(x), 3), round(float(y), 3))
    if not found:
        raise DefError(f"{path} lists no pin")
    return found


def check_reference_pins(report, pins, reference, units):
    """Every signal pin's layer and centre against the compact derivative's."""
    ours = {}
    for name, pin in pins.items():
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        box = pin_box(pin)
        layers = sorted({layer for port in pin["ports"] for layer, _, _ in port["shapes"]})
        if box is None or len(layers) != 1:
            raise DefError(f"pin {name} has no single placed shape")
        ours[name] = (layers[0], round((box[0] + box[2]) / 2 / units, 3), round((box[1] + box[3]) / 2 / units, 3))
    moved = sorted(name for name in set(ours) | set(reference) if ours.get(name) != reference.get(name))
    report.check("reference pins", not moved,
                 f"{len(ours)} signal pins against the compact derivative's {len(reference)}"
                 + (": differ " + ", ".join(moved[:4]) if moved else ", each at its place on its layer"))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("revb_pin_order", help="revision B's pin-order view")
    parser.add_argument("wide_def", help="the wide channel store's DEF, placed or routed")
    parser.add_argument("--outline", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--pins", required=True, help="the compact derivative's pin-order view")
    parser.add_argument("--macros", required=True, help="the specification's table of macro places")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7", "lef"))
    args = parser.parse_args()

    report = Report()
    try:
        masters = Masters(read_lefs(args.lef_dir))
        wide_file = DefFile(args.wide_def, {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES",
                                            "SPECIALNETS", "NETS"})
        units = wide_file.units
        masters.units = units
        die = wide_file.die
        slot = (0, 0, round(args.outline[0] * units), round(args.outline[1] * units))
        report.check("outline", die == slot, f"die ({die[0] / units:.3f}, {die[1] / units:.3f}) to "
                     f"({die[2] / units:.3f}, {die[3] / units:.3f}) um against the slot's "
                     f"({slot[2] / units:.3f}, {slot[3] / units:.3f}) um")
        technology = routing.read_technology(routing.technology_lef(args.lef_dir), units)
        components = read_components(wide_file)
        for master, _ in components.values():
            if master not in masters:
                raise DefError(f"master {master} has no LEF in {args.lef_dir}")

        # KEEP-OUT
        corner, _ = keepout_and_band(read_blockages(wide_file), die)
        size = round(KEEPOUT_UM * units)
        expected = (die[2] - size, die[1], die[2], die[1] + size)
        if len(corner) != 1:
            raise DefError(f"{len(corner)} hard placement blockages in the southeast corner, not one")
        report.check("keep-out place", corner[0] == expected,
                     f"({corner[0][0] / units:.3f}, {corner[0][1] / units:.3f}) to ({corner[0][2] / units:.3f}, "
                     f"{corner[0][3] / units:.3f}) um against ({expected[0] / units:.3f}, {expected[1] / units:.3f}) "
                     f"to ({expected[2] / units:.3f}, {expected[3] / units:.3f}) um")

        pins = read_pins(wide_file)
        check_pins(report, read_pin_order(args.revb_pin_order), pin_edges(pins, die), die, expected, units)
        check_reference_pins(report, pins, read_places(args.pins), units)
        macros = macro_boxes(components, masters)
        check_macros(report, macros, read_macro_table(args.macros, units), die, units)
        check_pins_under_macros(report, macros, pins, units)
        check_keepout(report, corner[0], components, masters, pins, wide_file, technology, units)
    except (OSError, KeyError, ValueError, IndexError, DefError) as error:
        report.check("inputs", False, f"{type(error).__name__}: {error}")
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
