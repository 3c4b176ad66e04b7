#!/usr/bin/env python3
"""Holds the speed grade's DEF to revision B's outline, pins and keep-out, and lists its macros.

The speed grade is laid out afresh in revision B's outline: every pin must be identical to revision
B's in net, direction, layer, place and shape, the die must be revision B's, and the southeast
keep-out must hold no cell, pin or wire. Macros may move; each one that is not where revision B has
it is listed, and the check fails on a missing or added macro only.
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


def check_pins(report, revb_pins, pins, units):
    faults = []
    for name in sorted(revb_pins):
        if name not in pins:
            faults.append(f"{name} missing")
        elif pins[name] != revb_pins[name]:
            old, new = pin_box(revb_pins[name]), pin_box(pins[name])
            where = " differs in net, direction, layer or shape"
            if old and new and old != new:
                where = (f" moved from ({old[0] / units:.3f}, {old[1] / units:.3f}) to "
                         f"({new[0] / units:.3f}, {new[1] / units:.3f}) um")
            faults.append(f"{name}{where}")
    faults.extend(f"{name} added" for name in sorted(set(pins) - set(revb_pins)))
    identical = sum(1 for name in revb_pins if pins.get(name) == revb_pins[name])
    report.check("pins", not faults and bool(revb_pins),
                 f"{identical} of {len(revb_pins)} pins identical to revision B's in net, direction, layer, "
                 "place and shape" + (": " + "; ".join(faults[:4]) if faults else ""))


def list_macros(report, revb_components, components, masters, units):
    def macros(table):
        return {name: entry for name, entry in table.items() if masters[entry[0]]["block"]}

    revb, now = macros(revb_components), macros(components)
    faults = [f"{name} missing" for name in sorted(set(revb) - set(now))]
    faults += [f"{name} added" for name in sorted(set(now) - set(revb))]
    moved = []
    for name in sorted(set(revb) & set(now)):
        (old_master, old), (new_master, new) = revb[name], now[name]
        if old_master != new_master:
            faults.append(f"{name} is {new_master}, not {old_master}")
        elif new is None:
            faults.append(f"{name} unplaced")
        elif old != new:
            moved.append(f"{name} at ({new[1] / units:.3f}, {new[2] / units:.3f}) um {new[3]}, revision B's at "
                         f"({old[1] / units:.3f}, {old[2] / units:.3f}) um {old[3]}")
    for line in moved:
        print(f"moved macro: {line}")
    report.check("macros", not faults and len(now) == MACRO_COUNT,
                 f"{len(now)} macros of {MACRO_COUNT}, {len(moved)} placed apart from revision B's (listed above)"
                 + (": " + "; ".join(faults[:4]) if faults else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("revb_def", help="revision B's routed DEF")
    parser.add_argument("speed_def", help="the speed grade's DEF, placed or routed")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7", "lef"))
    args = parser.parse_args()

    report = Report()
    try:
        masters = read_lefs(args.lef_dir)
        revb_file = DefFile(args.revb_def, {"COMPONENTS", "PINS", "BLOCKAGES"})
        speed_file = DefFile(args.speed_def, {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES",
                                              "SPECIALNETS", "NETS"})
        units = speed_file.units
        if revb_file.units != units:
            raise DefError("the two DEFs differ in units")
        die_ok = revb_file.die == speed_file.die
        report.check("outline", die_ok, f"die ({speed_file.die[0] / units:.3f}, {speed_file.die[1] / units:.3f}) "
                     f"to ({speed_file.die[2] / units:.3f}, {speed_file.die[3] / units:.3f}) um against revision "
                     f"B's to ({revb_file.die[2] / units:.3f}, {revb_file.die[3] / units:.3f}) um")
        technology = routing.read_technology(routing.technology_lef(args.lef_dir), units)
        revb_components, components = read_components(revb_file), read_components(speed_file)
        for master in {m for m, _ in revb_components.values()} | {m for m, _ in components.values()}:
            if master not in masters:
                raise DefError(f"master {master} has no LEF in {args.lef_dir}")

        # KEEP-OUT
        # The speed grade's floorplan has no band along the south edge: its LLR pins are there from
        # the start.
        revb_corner, _ = keepout_and_band(read_blockages(revb_file), revb_file.die)
        corner, _ = keepout_and_band(read_blockages(speed_file), speed_file.die)
        if len(revb_corner) != 1 or len(corner) != 1:
            raise DefError(f"{len(revb_corner)} and {len(corner)} hard placement blockages in the southeast "
                           "corner of revision B's and the speed grade's DEF, not one each")
        report.check("keep-out place", corner[0] == revb_corner[0],
                     f"({corner[0][0] / units:.3f}, {corner[0][1] / units:.3f}) to ({corner[0][2] / units:.3f}, "
                     f"{corner[0][3] / units:.3f}) um, revision B's "
                     f"({revb_corner[0][0] / units:.3f}, {revb_corner[0][1] / units:.3f}) to "
                     f"({revb_corner[0][2] / units:.3f}, {revb_corner[0][3] / units:.3f}) um")

        pins = read_pins(speed_file)
        check_pins(report, read_pins(revb_file), pins, units)
        list_macros(report, revb_components, components, masters, units)
        check_keepout(report, revb_corner[0], components, masters, pins, speed_file, technology, units)
    except (OSError, KeyError, ValueError, IndexError, DefError) as error:
        report.check("inputs", False, f"{type(error).__name__}: {error}")
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
