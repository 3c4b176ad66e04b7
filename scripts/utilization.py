#!/usr/bin/env python3
import argparse
import os
import re
import sys

import netlist

TARGET_PCT = 48.0
TOLERANCE_PCT = 0.5


def fail(message):
    print(f"FAIL utilization: {message}")
    sys.exit(1)


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise ValueError("no UNITS DISTANCE MICRONS")
    units = float(units.group(1))
    rows = []
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        rows.append((int(x) / units, int(y) / units, (int(x) + int(count) * int(step)) / units))
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not rows or not section:
        raise ValueError("no ROW or COMPONENTS section")
    components = re.findall(r"^\s*- (\S+) (\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        raise ValueError(f"COMPONENTS declares {section.group(1)} and holds {len(components)}")
    sites = set(re.findall(r"^ROW \S+ (\S+) ", text, re.M))
    if len(sites) != 1:
        raise ValueError(f"rows of {len(sites)} sites")
    return rows, sites.pop(), components


def read_spare_map(path):
    masters = []
    names = set()
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 7 or not fields[0].startswith("spare_") or fields[0] in names:
            raise ValueError(f"{path}:{number} is not one spare's line")
        names.add(fields[0])
        masters.append(fields[1])
    if not masters:
        raise ValueError(f"{path} lists no spare")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("synth_netlist")
    parser.add_argument("--outline", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="a variant laid out in a fixed outline: the core must be this one (um), and the "
                             "start utilization is stated, not held to the target")
    parser.add_argument("--spares", metavar="MAP",
                        help="the insertion map of a layout with spare cells, whose area counts at start")
    args = parser.parse_args()
    for path in (args.def_file, args.synth_netlist) + ((args.spares,) if args.spares else ()):
        if not os.path.isfile(path):
            fail(f"no file {path}")

    try:
        rows, site, components = read_def(args.def_file)
        row_height = netlist.site_size(site)[1]
        module = netlist.read(args.synth_netlist, "demap")
        masters = [master for master, _ in module.instances.values()]
        spares = read_spare_map(args.spares) if args.spares else []
        sizes = netlist.area(set(masters) | set(spares) | {master for _, master in components})
        pins = netlist.pin_directions({master for _, master in components})
    except (ValueError, netlist.NetlistError) as error:
        fail(str(error))

    # CORE
    # The core is the box of the rows, which the macros and the keep-out cut but do not shrink.
    x0 = min(x for x, _, _ in rows)
    y0 = min(y for _, y, _ in rows)
    x1 = max(end for _, _, end in rows)
    y1 = max(y for _, y, _ in rows) + row_height
    core = (x1 - x0) * (y1 - y0)

    # UTILIZATION
    cell_area = sum(sizes[m][0] for m in masters if not sizes[m][1])
    macro_area = sum(sizes[m][0] for m in masters if sizes[m][1])
    spare_area = sum(sizes[m][0] for m in spares)
    utilization = 100.0 * (cell_area + macro_area + spare_area) / core

    macros = sum(1 for _, master in components if sizes[master][1])
    physical = sum(1 for _, master in components
                   if not any(use in ("SIGNAL", "CLOCK") for _, use in pins[master].values()))
    print(f"utilization: core {x1 - x0:.3f} x {y1 - y0:.3f} um from the rows of {args.def_file}")
    print(f"utilization: {len(masters)} instances of {args.synth_netlist}, cells {cell_area:.1f} um2, "
          f"macros {macro_area:.1f} um2")
    if args.spares:
        print(f"utilization: {len(spares)} spare cells of {args.spares}, {spare_area:.1f} um2, counted at start "
              f"({100.0 * spare_area / core:.2f} points)")
    print(f"utilization: {len(components)} instances in the DEF: {macros} macros, {physical} physical-only cells, "
          f"{len(components) - macros - physical} logic cells")
    print(f"FIGURE start_utilization_pct {utilization:.2f}")
    print(f"FIGURE def_instances {len(components)}")
    if args.outline:
        width, height = args.outline
        if abs((x1 - x0) - width) > 1e-3 or abs((y1 - y0) - height) > 1e-3:
            fail(f"core {x1 - x0:.3f} x {y1 - y0:.3f} um, not the fixed outline {width:.3f} x {height:.3f} um")
        print(f"PASS utilization: {utilization:.2f}% at start in the fixed outline {width:.3f} x {height:.3f} um "
              f"{'with the spare cells ' if spares else ''}"
              f"(stated; the {TARGET_PCT:g}% target sizes only a core that the netlist decides)")
        return
    if abs(utilization - TARGET_PCT) > TOLERANCE_PCT:
        fail(f"{utilization:.2f}% at start, not within {TOLERANCE_PCT:g} point of {TARGET_PCT:g}%")
    print(f"PASS utilization: {utilization:.2f}% at start, within {TOLERANCE_PCT:g} point of {TARGET_PCT:g}%")


if __name__ == "__main__":
    main()
