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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("eco_def", help="the ECO's DEF, changed nets without wires")
    parser.add_argument("routed_def", help="the scratch DEF with the changed nets routed")
    parser.add_argument("net_list", help="the routed nets, one a line")
    parser.add_argument("out_def")
    parser.add_argument("--released", help="held nets released to the router, which have wires in the ECO's DEF")
    args = parser.parse_args()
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
        if connections(eco_nets[key]).split(" + ROUTED")[0] != connections(routed_nets[key]).split(" + ROUTED")[0]:
            sys.exit(f"splice: net {key} connects differently in the two DEFs")

    # SPLICE
    body = []
    for name in eco_order:
        body.extend(routed_nets[name] if name in wanted else eco_nets[name])
    with open(args.out_def, "w") as handle:
        handle.writelines(eco[:eco_first + 1] + body + eco[eco_last:])
    print(f"splice: {len(wanted)} changed nets routed into {len(eco_order)} nets")


if __name__ == "__main__":
    main()
