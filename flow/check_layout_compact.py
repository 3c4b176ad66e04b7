#!/usr/bin/env python3
"""Holds the compact derivative's DEF to the top's slot and to revision B's pin edges and order.

The slot is fixed: the die must be the outline given, the southeast keep-out must be the block's
15 x 15 um corner and hold no cell, pin or wire, every pin of revision B's pin-order view must stand
on the same edge and layer, in revision B's order along that edge, with the LLR bus on the east
half of the south edge, and the 14 macros must stand inside the outline in the orientations of the
floorplan, apart from each other.
"""
import argparse
import os
import sys

from check_layout import Report, read_lefs
from check_layout_revb import (MACRO_COUNT, check_keepout, keepout_and_band, pin_box, read_blockages,
                               read_components, read_pins)

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import compare_routing as routing  # noqa: E402
from compare_routing import DefError, DefFile  # noqa: E402

KEEPOUT_UM = 15.0

# MACRO ORIENTATIONS
# Channel macros face west to their lanes, the pair macros east to the alignment crossbar, banks 0
# to 2 east and 3 to 5 west across their channel, banks 6 and 7 east to the strip over the keep-out.
ORIENTATIONS = {
    "u_chan_store.u_sram0.u_macro": "N", "u_chan_store.u_sram1.u_macro": "N",
    "u_chan_store.u_sram2.u_macro": "N", "u_chan_store.u_sram3.u_macro": "N",
    "u_pair_buf.u_sram_west.u_macro": "FN", "u_pair_buf.u_sram_east.u_macro": "FN",
}
for bank, orient in enumerate(["FN", "FN", "FN", "N", "N", "N", "FN", "FN"]):
    ORIENTATIONS[f"u_deint.g_bank\\[{bank}\\].u_bank.u_macro"] = orient


def edge_of(box, die):
    x0, y0, x1, y1 = box
    if x0 == die[0]:
        return "west"
    if x1 == die[2]:
        return "east"
    if y0 == die[1]:
        return "south"
    if y1 == die[3]:
        return "north"
    return None


def pin_edges(pins, die):
    """Each signal pin's edge, layer and place along its edge."""
    found = {}
    for name, pin in pins.items():
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        box = pin_box(pin)
        if box is None:
            raise DefError(f"pin {name} has no placed shape")
        layers = sorted({layer for port in pin["ports"] for layer, _, _ in port["shapes"]})
        edge = edge_of(box, die)
        along = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
        found[name] = {"edge": edge, "layers": layers, "along": along, "box": box}
    return found


def read_pin_order(path):
    """Revision B's pin-order view: edge, layer, x and y in um, and name, a pin a line."""
    found = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 5 or fields[0] not in ("west", "east", "north", "south"):
                raise DefError(f"{path}:{number}: not a pin-order line")
            edge, layer, x, y, name = fields
            along = float(y) if edge in ("west", "east") else float(x)
            found[name] = {"edge": edge, "layers": [layer], "along": along}
    if not found:
        raise DefError(f"{path} lists no pin")
    return found


def check_pins(report, revb, compact, die, keepout, units):
    faults = []
    for name in sorted(set(revb) - set(compact)):
        faults.append(f"{name} missing")
    for name in sorted(set(compact) - set(revb)):
        faults.append(f"{name} added")
    for name in sorted(set(revb) & set(compact)):
        old, new = revb[name], compact[name]
        if new["edge"] is None:
            faults.append(f"{name} is on no edge")
        elif new["edge"] != old["edge"]:
            faults.append(f"{name} on the {new['edge']} edge, revision B's on the {old['edge']}")
        if new["layers"] != old["layers"]:
            faults.append(f"{name} on {'/'.join(new['layers'])}, revision B's on {'/'.join(old['layers'])}")
    report.check("pin edges", not faults and bool(revb),
                 f"{len(compact)} signal pins on revision B's edges and layers"
                 + (": " + "; ".join(faults[:4]) if faults else ""))

    disorder = []
    counts = {}
    for edge in ("west", "north", "east", "south"):
        names = [name for name in revb if revb[name]["edge"] == edge]
        expected = sorted(names, key=lambda name: revb[name]["along"])
        placed = sorted((name for name in names if name in compact and compact[name]["edge"] == edge),
                        key=lambda name: compact[name]["along"])
        counts[edge] = len(names)
        if placed != expected:
            first = next((index for index, (a, b) in enumerate(zip(placed, expected)) if a != b),
                         min(len(placed), len(expected)))
            disorder.append(f"{edge} edge differs from revision B's order at position {first}")
        alongs = [compact[name]["along"] for name in placed]
        if len(set(alongs)) != len(alongs):
            disorder.append(f"two pins share a place on the {edge} edge")
    report.check("pin order", not disorder,
                 ", ".join(f"{edge} {count}" for edge, count in counts.items()) + " pins in revision B's order"
                 + (": " + "; ".join(disorder) if disorder else ""))

    llr = [name for name in compact if name.startswith("llr_")]
    middle = (die[0] + die[2]) / 2
    outside = [name for name in llr if compact[name]["edge"] != "south" or compact[name]["box"][0] < middle
               or compact[name]["box"][2] > keepout[0]]
    spans = [compact[name]["box"][0] for name in llr] + [compact[name]["box"][2] for name in llr]
    report.check("llr pins", bool(llr) and not outside,
                 f"{len(llr)} LLR pins on the south edge from {min(spans) / units:.3f} to {max(spans) / units:.3f} um, "
                 f"east half from {middle / units:.3f} um, keep-out from {keepout[0] / units:.3f} um"
                 + (": outside " + ", ".join(sorted(outside)[:4]) if outside else ""))


def check_macros(report, components, masters, die, units):
    macros = {name: entry for name, entry in components.items() if masters[entry[0]]["block"]}
    faults = [f"{name} missing" for name in sorted(set(ORIENTATIONS) - set(macros))]
    faults += [f"{name} added" for name in sorted(set(macros) - set(ORIENTATIONS))]
    boxes = {}
    for name in sorted(set(macros) & set(ORIENTATIONS)):
        master, place = macros[name]
        if place is None or place[0] != "FIXED":
            faults.append(f"{name} not fixed")
            continue
        if place[3] != ORIENTATIONS[name]:
            faults.append(f"{name} is {place[3]}, the floorplan's {ORIENTATIONS[name]}")
        width, height = masters[master]["size"]
        box = (place[1], place[2], place[1] + round(width * units), place[2] + round(height * units))
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            faults.append(f"{name} leaves the outline")
        boxes[name] = box
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                faults.append(f"{first} overlaps {second}")
    report.check("macros", not faults and len(macros) == MACRO_COUNT,
                 f"{len(macros)} macros of {MACRO_COUNT} fixed in the floorplan's orientations inside the outline"
                 + (": " + "; ".join(faults[:4]) if faults else ""))


def check_reference(report, components, pins, reference_file, masters):
    """The macros and pins of a variant laid out in the same floorplan, against the reference DEF's:
    every macro at the same place in the same orientation, every signal pin at the same place on
    the same layer."""
    reference_components = read_components(reference_file)
    reference_pins = read_pins(reference_file)

    def macro_places(found):
        return {name: place for name, (master, place) in found.items() if masters[master]["block"]}

    def pin_places(found):
        return {name: [(layer, pin_box_of(port)) for port in pin["ports"] for layer, _, _ in port["shapes"]]
                for name, pin in found.items() if not pin["special"] and pin["use"] not in ("POWER", "GROUND")}

    def pin_box_of(port):
        return (port["place"], tuple(tuple(shape[1:]) for shape in port["shapes"]))

    ours, theirs = macro_places(components), macro_places(reference_components)
    moved = sorted(name for name in set(ours) | set(theirs) if ours.get(name) != theirs.get(name))
    report.check("reference macros", bool(theirs) and not moved,
                 f"{len(ours)} macros against the reference's {len(theirs)}"
                 + (": differ " + ", ".join(moved[:4]) if moved else ", each at its place and orientation"))
    ours, theirs = pin_places(pins), pin_places(reference_pins)
    moved = sorted(name for name in set(ours) | set(theirs) if ours.get(name) != theirs.get(name))
    report.check("reference pins", bool(theirs) and not moved,
                 f"{len(ours)} signal pins against the reference's {len(theirs)}"
                 + (": differ " + ", ".join(moved[:4]) if moved else ", each at its place on its layer"))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("revb_pin_order", help="revision B's pin-order view")
    parser.add_argument("compact_def", help="the compact derivative's DEF, placed or routed")
    parser.add_argument("--outline", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"),
                        help="the slot in um")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7", "lef"))
    parser.add_argument("--reference", help="a DEF of the same floorplan whose macros and pins this one must match")
    args = parser.parse_args()

    report = Report()
    try:
        masters = read_lefs(args.lef_dir)
        compact_file = DefFile(args.compact_def, {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES",
                                                  "SPECIALNETS", "NETS"})
        units = compact_file.units
        die = compact_file.die
        slot = (0, 0, round(args.outline[0] * units), round(args.outline[1] * units))
        report.check("outline", die == slot, f"die ({die[0] / units:.3f}, {die[1] / units:.3f}) to "
                     f"({die[2] / units:.3f}, {die[3] / units:.3f}) um against the slot's "
                     f"({slot[2] / units:.3f}, {slot[3] / units:.3f}) um")
        technology = routing.read_technology(routing.technology_lef(args.lef_dir), units)
        components = read_components(compact_file)
        for master, _ in components.values():
            if master not in masters:
                raise DefError(f"master {master} has no LEF in {args.lef_dir}")

        # KEEP-OUT
        corner, band = keepout_and_band(read_blockages(compact_file), die)
        size = round(KEEPOUT_UM * units)
        expected = (die[2] - size, die[1], die[2], die[1] + size)
        if len(corner) != 1:
            raise DefError(f"{len(corner)} hard placement blockages in the southeast corner, not one")
        report.check("keep-out place", corner[0] == expected,
                     f"({corner[0][0] / units:.3f}, {corner[0][1] / units:.3f}) to ({corner[0][2] / units:.3f}, "
                     f"{corner[0][3] / units:.3f}) um against ({expected[0] / units:.3f}, {expected[1] / units:.3f}) "
                     f"to ({expected[2] / units:.3f}, {expected[3] / units:.3f}) um")

        pins = read_pins(compact_file)
        revb_edges = read_pin_order(args.revb_pin_order)
        check_pins(report, revb_edges, pin_edges(pins, die), die, expected, units)
        check_macros(report, components, masters, die, units)
        check_keepout(report, corner[0], components, masters, pins, compact_file, technology, units)
        if args.reference:
            reference_file = DefFile(args.reference, {"COMPONENTS", "PINS"})
            if reference_file.units != units or reference_file.die != die:
                raise DefError(f"{args.reference} has another outline or unit")
            check_reference(report, components, pins, reference_file, masters)
    except (OSError, KeyError, ValueError, IndexError, DefError) as error:
        report.check("inputs", False, f"{type(error).__name__}: {error}")
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
