#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import netlist  # noqa: E402
import scan_shift  # noqa: E402

SITE_WIDTH = 54  # DEF units, one placement site
PLAIN = re.compile(r"[A-Za-z_][\w$]*")


def fail(message):
    sys.exit(f"bad_spares: {message}")


# NAMES
def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def verilog_name(name):
    return name if PLAIN.fullmatch(name) else "\\" + name + " "


# DEF EDITS
def section(lines, name):
    start = next((i for i, line in enumerate(lines) if re.match(rf"{name} \d+ ;$", line)), None)
    end = next((i for i in range(start or 0, len(lines)) if lines[i] == f"END {name}"), None)
    if start is None or end is None:
        fail(f"no {name} section")
    return start, end


def recount(lines, name, change):
    start, _ = section(lines, name)
    count = int(lines[start].split()[1])
    lines[start] = f"{name} {count + change} ;"


def net_statement(lines, net):
    start, end = section(lines, "NETS")
    head = f"    - {def_name(net)} "
    first = next((i for i in range(start, end) if lines[i].startswith(head) or lines[i] == head.rstrip()), None)
    if first is None:
        fail(f"no net {net}")
    last = first
    while not lines[last].rstrip().endswith(";"):
        last += 1
    return first, last


def remove_term(lines, inst, pin):
    """Takes ( inst pin ) off its net and returns the net's name."""
    start, end = section(lines, "NETS")
    term = re.compile(r" ?\( " + re.escape(def_name(inst)) + " " + re.escape(pin) + r" \)")
    found = [i for i in range(start, end) if term.search(lines[i])]
    if len(found) != 1:
        fail(f"{inst} {pin} is on {len(found)} net lines, not one")
    index = found[0]
    lines[index] = term.sub("", lines[index], count=1)
    while not lines[index].startswith("    - "):
        index -= 1
    return lines[index].split()[1]


def add_term(lines, net, inst, pin):
    first, _ = net_statement(lines, net)
    head = f"    - {def_name(net)}"
    lines[first] = head + f" ( {def_name(inst)} {pin} )" + lines[first][len(head):]


def add_net(lines, net, terms):
    _, end = section(lines, "NETS")
    lines.insert(end, f"    - {net} " + " ".join(f"( {def_name(inst)} {pin} )" for inst, pin in terms)
                 + " + USE SIGNAL ;")
    recount(lines, "NETS", 1)


def component_line(lines, inst):
    start, end = section(lines, "COMPONENTS")
    found = [i for i in range(start, end) if lines[i].startswith(f"    - {def_name(inst)} ")]
    if len(found) != 1 or not lines[found[0]].rstrip().endswith(";"):
        fail(f"no one-line component {inst}")
    return found[0]


def move_component(lines, inst, dx):
    index = component_line(lines, inst)
    place = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)", lines[index])
    if place is None:
        fail(f"{inst} is not placed")
    x = int(place.group(2)) + dx
    lines[index] = lines[index][:place.start(2)] + str(x) + lines[index][place.end(2):]


def remove_component(lines, inst):
    del lines[component_line(lines, inst)]
    recount(lines, "COMPONENTS", -1)


# NETLIST EDITS
def instance(text, inst):
    found = list(re.finditer(r"^ (\w+) " + re.escape(verilog_name(inst)) + r"\s*\((.*?)\);\n", text, re.S | re.M))
    if len(found) != 1:
        fail(f"{len(found)} instances {inst} in the netlist")
    return found[0]


def set_pin(text, inst, pin, net):
    """Connects one pin of an instance to a net, or leaves it open where net is None."""
    found = instance(text, inst)
    pins = re.findall(r"\.(\w+)\(([^()]*)\)", found.group(2))
    if not pins:
        fail(f"{inst} has no connection")
    pins = [(name, value) for name, value in pins if name != pin]
    if net is not None:
        pins.append((pin, verilog_name(net)))
    body = ",\n    ".join(f".{name}({value})" for name, value in pins)
    statement = f" {found.group(1)} {verilog_name(inst)} ({body});\n"
    return text[:found.start()] + statement + text[found.end():]


def remove_instance(text, inst):
    found = instance(text, inst)
    return text[:found.start()] + text[found.end():]


def add_wire(text, net):
    found = re.search(r"^ wire ", text, re.M)
    if found is None:
        fail("no wire declaration in the netlist")
    return text[:found.start()] + f" wire {net};\n" + text[found.start():]


# CASES
def write_case(out, case, lines, text, spare_map):
    folder = os.path.join(out, case)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "6_final.def"), "w") as copy:
        copy.write("\n".join(lines))
    with open(os.path.join(folder, "6_final.v"), "w") as copy:
        copy.write(text)
    with open(os.path.join(folder, "3_3_spares.txt"), "w") as copy:
        copy.write(spare_map)
    print(f"bad_spares: {folder}")


def pick(module, masters, pin):
    """The first instance, spares aside, of one of the masters whose pin has a plainly named net, and
    that net."""
    for name, (master, pins) in module.instances.items():
        if name.startswith("spare_") or not master.startswith(masters) or len(pins.get(pin, [])) != 1:
            continue
        net = module.root(pins[pin][0])
        if PLAIN.fullmatch(net) and not net.startswith("clknet"):
            return name, net
    fail(f"no {'/'.join(masters)} with a plain {pin} net")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="the speed grade's build folder")
    parser.add_argument("out")
    args = parser.parse_args()
    paths = [os.path.join(args.layout, name) for name in ("6_final.def", "6_final.v", "3_3_spares.txt")]
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no file {path}")
    lines = open(paths[0]).read().split("\n")
    text = open(paths[1]).read()
    spare_map = open(paths[2]).read()
    groups = list(dict.fromkeys(line.split()[5] for line in spare_map.splitlines() if line.strip()))
    if len(groups) < 2:
        fail(f"{paths[2]} lists {len(groups)} groups")
    group, neighbour = groups[0], groups[1]
    module = netlist.read(paths[1], "demap")
    graph = scan_shift.Graph(module)

    write_case(args.out, "unchanged", lines, text, spare_map)

    # MOVED BY ONE SITE
    moved = list(lines)
    move_component(moved, f"{group}_nor2", SITE_WIDTH)
    write_case(args.out, "moved", moved, text, spare_map)

    # GROUP OFF ITS POINT
    # The whole group and its map lines move by 600 sites (32.4 um), more than a grid step, so that
    # only the grid rule can see it.
    units = next((int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS ")), None)
    if units is None:
        fail(f"no UNITS in {paths[0]}")
    far = list(lines)
    far_map = []
    for line in spare_map.splitlines():
        fields = line.split()
        if fields and fields[5] == neighbour:
            move_component(far, fields[0], 600 * SITE_WIDTH)
            fields[2] = f"{float(fields[2]) + 600 * SITE_WIDTH / units:.3f}"
            line = " ".join(fields)
        far_map.append(line)
    write_case(args.out, "far_group", far, text, "\n".join(far_map) + "\n")

    # ONE SPARE REMOVED
    removed = list(lines)
    remove_term(removed, f"{group}_inv1", "A")
    remove_component(removed, f"{group}_inv1")
    write_case(args.out, "removed", removed, remove_instance(text, f"{group}_inv1"), spare_map)

    # INPUT ON A FUNCTIONAL NET
    _, functional = pick(module, ("NAND2", "NOR2", "AND2", "OR2"), "Y")
    untied = list(lines)
    remove_term(untied, f"{group}_nand2", "A")
    add_term(untied, functional, f"{group}_nand2", "A")
    write_case(args.out, "functional_input", untied, set_pin(text, f"{group}_nand2", "A", functional), spare_map)

    # CLOCK BEHIND A CLOCK GATE
    _, gated = pick(module, ("ICG",), "GCLK")
    clock = list(lines)
    remove_term(clock, f"{group}_flop", "CLK")
    add_term(clock, gated, f"{group}_flop", "CLK")
    write_case(args.out, "gated_clock", clock, set_pin(text, f"{group}_flop", "CLK", gated), spare_map)

    # OUTPUT WITH A LOAD
    load, _ = pick(module, ("INV",), "A")
    loaded = list(lines)
    remove_term(loaded, load, "A")
    net = f"{group}_nand2_used"
    add_net(loaded, net, [(f"{group}_nand2", "Y"), (load, "A")])
    loaded_text = add_wire(set_pin(set_pin(text, f"{group}_nand2", "Y", net), load, "A", net), net)
    write_case(args.out, "output_load", loaded, loaded_text, spare_map)

    # FLOP IN A SCAN CHAIN
    chains, faults = scan_shift.trace_chains(graph)
    if faults or len(chains[0][0]) < 20:
        fail(f"the chains of {paths[1]} do not trace cleanly: {'; '.join(faults[:2])}")
    chain_flop = chains[0][0][10][0]
    scan = list(lines)
    remove_term(scan, chain_flop, "SI")
    net = f"{group}_flop_scan"
    add_net(scan, net, [(f"{group}_flop", "QN"), (chain_flop, "SI")])
    scan_text = add_wire(set_pin(set_pin(text, f"{group}_flop", "QN", net), chain_flop, "SI", net), net)
    write_case(args.out, "scan_chain", scan, scan_text, spare_map)

    # TIE NET SHARED BY TWO GROUPS
    shared = list(lines)
    shared_text = text
    tie_net = f"{group}_tie0_net"
    for suffix, pin in (("nand2", "A"), ("nand2", "B"), ("nor2", "A"), ("nor2", "B")):
        inst = f"{neighbour}_{suffix}"
        remove_term(shared, inst, pin)
        add_term(shared, tie_net, inst, pin)
        shared_text = set_pin(shared_text, inst, pin, tie_net)
    write_case(args.out, "shared_tie", shared, shared_text, spare_map)

    # OUTPUT STUB WITHOUT ITS VIA
    stub_net = f"{group}_or2_out"
    stubless = list(lines)
    hits = [number for number, line in enumerate(stubless) if re.match(r"\s*- " + re.escape(stub_net) + r"\b", line)]
    if not hits:
        fail(f"no stub net {stub_net} in {paths[0]}")
    number = hits[0]
    while not stubless[number].rstrip().endswith(";"):
        if "VIA12" in stubless[number]:
            break
        number += 1
    if "VIA12" not in stubless[number]:
        fail(f"the stub net {stub_net} has no VIA12 in {paths[0]}")
    if "+ ROUTED" not in stubless[number] or not stubless[number + 1].lstrip().startswith("NEW "):
        fail(f"the stub net {stub_net} in {paths[0]} is not a via path and an M2 path")
    stubless[number + 1] = stubless[number + 1].replace("NEW ", "+ ROUTED ", 1)
    del stubless[number]
    write_case(args.out, "stub_without_via", stubless, text, spare_map)


if __name__ == "__main__":
    main()
