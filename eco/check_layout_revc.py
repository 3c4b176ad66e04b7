#!/usr/bin/env python3
import argparse
import os
import sys

FLOW = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow")
sys.path.insert(0, FLOW)
from check_layout import Report, read_lefs  # noqa: E402
from check_layout_revb import (check_keepout, check_macros, keepout_and_band, pin_box,  # noqa: E402
                               read_blockages, read_components, read_pins)

sys.path.insert(0, os.path.join(FLOW, "..", "scripts"))
import compare_routing as routing  # noqa: E402
from compare_routing import DefError, DefFile  # noqa: E402


def check_pins(report, start_pins, pins, units):
    faults = []
    for name in sorted(set(start_pins) | set(pins)):
        if name not in pins:
            faults.append(f"{name} missing")
        elif name not in start_pins:
            faults.append(f"{name} added")
        elif pins[name] != start_pins[name]:
            old, new = pin_box(start_pins[name]), pin_box(pins[name])
            where = " changed"
            if old and new and old != new:
                where = (f" moved from ({old[0] / units:.3f}, {old[1] / units:.3f}) to "
                         f"({new[0] / units:.3f}, {new[1] / units:.3f}) um")
            faults.append(f"{name}{where}")
    identical = sum(1 for name in start_pins if pins.get(name) == start_pins[name])
    report.check("pins", not faults and bool(start_pins),
                 f"{identical} of {len(start_pins)} pins identical to revision B in net, layer, place and shape"
                 + (": " + "; ".join(faults[:4]) if faults else ""))


def main():
    parser = argparse.ArgumentParser(description="Holds revision C's routed DEF to revision B's pins, macros "
                                                 "and keep-out.")
    parser.add_argument("start_def", help="revision B's routed DEF")
    parser.add_argument("revision_def", help="revision C's routed DEF")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7", "lef"))
    args = parser.parse_args()

    report = Report()
    try:
        masters = read_lefs(args.lef_dir)
        start_file = DefFile(args.start_def, {"COMPONENTS", "PINS"})
        revision_file = DefFile(args.revision_def, {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES",
                                                    "SPECIALNETS", "NETS"})
        units = revision_file.units
        if start_file.units != units or start_file.die != revision_file.die:
            raise DefError("the two DEFs differ in units or die area")
        technology = routing.read_technology(routing.technology_lef(args.lef_dir), units)
        start_components, components = read_components(start_file), read_components(revision_file)
        start_pins, pins = read_pins(start_file), read_pins(revision_file)
        for master in {m for m, _ in start_components.values()} | {m for m, _ in components.values()}:
            if master not in masters:
                raise DefError(f"master {master} has no LEF in {args.lef_dir}")

        corner, _ = keepout_and_band(read_blockages(revision_file), revision_file.die)
        if len(corner) != 1:
            raise DefError(f"{len(corner)} hard placement blockages in the southeast corner, not one")

        check_pins(report, start_pins, pins, units)
        check_macros(report, start_components, components, masters, units)
        check_keepout(report, corner[0], components, masters, pins, revision_file, technology, units)
    except (OSError, KeyError, ValueError, IndexError, DefError) as error:
        report.check("inputs", False, f"{type(error).__name__}: {error}")
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
