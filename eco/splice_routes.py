#!/usr/bin/env python3
import argparse
import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)")


def nets_section(lines, path):
    starts = [i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line)]
    ends = [i for i, line in enumerate(lines) if line.startswith("END NETS")]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        sys.exit(f"splice: {path} has no single NETS section")
    return starts[0], ends[0]


def net_entries(lines, first, last, path):
    entries = {}
    order = []
    index = first
    while index < last:
        match = ENTRY.match(lines[index])
        if not match:
            sys.exit(f"splice: {path} line {index + 1} starts no net: {lines[index].strip()[:60]}")
        end = index
        while not lines[end].rstrip().endswith(";"):
            end += 1
            if end >= last:
                sys.exit(f"splice: {path} net {match.group(1)} has no end")
        entries[match.group(1)] = lines[index:end + 1]
        order.append(match.group(1))
        index = end + 1
    return entries, order


def connections(entry):
    return entry[0].rstrip().removesuffix(";").rstrip()


# The via's lower layer and the layer of its upper pad, on which the router reached it.
VIA_PADS = {"VIA12": ("M1", "M2"), "VIA23": ("M2", "M3")}
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def layer_points(wiring, layer):
    """Every point of the wiring's paths on a layer, as (x, y)."""
    points = []
    for path in re.split(r"\b(?:NEW|ROUTED)\s+", wiring)[1:]:
        if not path.startswith(layer + " "):
            continue
        x = y = None
        for match in POINT.finditer(path):
            x = x if match.group(1) == "*" else int(match.group(1))
            y = y if match.group(2) == "*" else int(match.group(2))
            points.append((x, y))
    return points


def with_pin_vias(eco_entry, routed_entry, vias, name):
    """The ECO's connections, the scratch DEF's wiring and the pins' start vias, as one net entry. Each via
    is joined to the router's nearest point on its upper pad's layer by a short wire, so that the via
    stands at a path's end."""
    text = "".join(routed_entry)
    start = text.find("+ ROUTED")
    if start < 0:
        sys.exit(f"splice: net {name} has no wiring in the routed DEF")
    wiring = text[start:].rstrip().removesuffix(";").rstrip()
    head = "".join(eco_entry).rstrip().removesuffix(";").rstrip()
    if "+ ROUTED" in head:
        sys.exit(f"splice: net {name} still has wires in the ECO's DEF")
    lines = [head + "\n", "      " + wiring + "\n"]
    for via, x, y in vias:
        lower, upper = VIA_PADS[via]
        along_x = upper == "M2"
        near = [(px, py) for px, py in layer_points(wiring, upper)
                if (py == y and abs(px - x) <= 20 if along_x else px == x and abs(py - y) <= 20)]
        if not near:
            sys.exit(f"splice: net {name} has no {upper} point within 20 nm of its {via} at ({x}, {y})")
        px, py = min(near, key=lambda point: abs(point[0] - x) + abs(point[1] - y))
        if (px, py) != (x, y):
            lines.append(f"      NEW {upper} ( {px} {py} ) ( {x if along_x else '*'} {'*' if along_x else y} )\n")
        lines.append(f"      NEW {lower} ( {x} {y} ) {via}\n")
    lines[-1] = lines[-1].rstrip("\n") + " ;\n"
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("eco_def", help="the ECO's DEF, changed nets without wires")
    parser.add_argument("routed_def", help="the scratch DEF with the changed nets routed")
    parser.add_argument("net_list", help="the routed nets, one a line")
    parser.add_argument("out_def")
    parser.add_argument("--released", help="held nets released to the router, which have wires in the ECO's DEF")
    parser.add_argument("--pin-vias", help="pins that the router reached at their start VIA12's M2 pad (net, cell, "
                                           "pin, via, x, y in DEF units): the via goes back on the net, and the scratch "
                                           "DEF's stand-in block pins are dropped")
    args = parser.parse_args()
    pin_vias = {}
    if args.pin_vias:
        with open(args.pin_vias) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if len(fields) != 6 or fields[3] not in VIA_PADS:
                    sys.exit(f"splice: {args.pin_vias} line {number} is not 'net cell pin VIA12|VIA23 x y'")
                pin_vias.setdefault(fields[0], []).append((fields[3], int(fields[4]), int(fields[5])))
    released = set()
    if args.released:
        with open(args.released) as handle:
            released = {line.strip() for line in handle if line.strip()}

    with open(args.net_list) as handle:
        names = [line.strip() for line in handle if line.strip()]
    with open(args.eco_def) as handle:
        eco = handle.readlines()
    with open(args.routed_def) as handle:
        routed = handle.readlines()

    eco_first, eco_last = nets_section(eco, args.eco_def)
    routed_first, routed_last = nets_section(routed, args.routed_def)
    eco_nets, eco_order = net_entries(eco, eco_first + 1, eco_last, args.eco_def)
    routed_nets, _ = net_entries(routed, routed_first + 1, routed_last, args.routed_def)

    # NET NAMES
    # write_def escapes some characters, so the list's names are matched after escaping.
    def def_name(name):
        return re.sub(r"([\[\]])", r"\\\1", name)

    wanted = {}
    for name in names:
        key = name if name in eco_nets else def_name(name)
        if key not in eco_nets or key not in routed_nets:
            sys.exit(f"splice: changed net {name} is missing from a DEF")
        wanted[key] = name

    # ROUTED ELSEWHERE
    # The scratch DEF must hold wires on exactly the listed nets, and on the same connections.
    wired = {name for name, entry in routed_nets.items() if any("ROUTED" in line for line in entry)}
    if wired != set(wanted):
        extra = sorted(wired - set(wanted))[:5]
        missing = sorted(set(wanted) - wired)[:5]
        sys.exit(f"splice: routed nets differ from the list; extra {extra}, unrouted {missing}")
    for key in wanted:
        if wanted[key] not in released and any("ROUTED" in line for line in eco_nets[key]):
            sys.exit(f"splice: changed net {key} still has wires in the ECO's DEF")
        if wanted[key] in pin_vias:
            continue
        if connections(eco_nets[key]).split(" + ROUTED")[0] != connections(routed_nets[key]).split(" + ROUTED")[0]:
            sys.exit(f"splice: net {key} connects differently in the two DEFs")

    # SPLICE
    body = []
    for name in eco_order:
        if name in wanted and wanted[name] in pin_vias:
            body.extend(with_pin_vias(eco_nets[name], routed_nets[name], pin_vias[wanted[name]], name))
        else:
            body.extend(routed_nets[name] if name in wanted else eco_nets[name])
    with open(args.out_def, "w") as handle:
        handle.writelines(eco[:eco_first + 1] + body + eco[eco_last:])
    print(f"splice: {len(wanted)} changed nets routed into {len(eco_order)} nets")


if __name__ == "__main__":
    main()
