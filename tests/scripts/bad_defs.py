#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

SEGMENT = re.compile(r"^(\s+(?:\+ ROUTED|NEW) )(M\d+) \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)( ;)?$")
PLAIN = re.compile(r"(M\d+) \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)")
WIRING = re.compile(r"^\s+(?:\+ ROUTED|NEW) ")
PLACE = re.compile(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)")
SITE_WIDTH = 54  # DEF units, one placement site


def fail(message):
    sys.exit(f"bad_defs: {message}")


def read(path):
    return open(path).read().split("\n")


def write(path, lines):
    with open(path, "w") as out:
        out.write("\n".join(lines))
    print(f"bad_defs: {path}")


# DEF LOOKUPS
def section(lines, name):
    start = next((i for i, line in enumerate(lines) if re.match(rf"{name} \d+ ;$", line)), None)
    end = next((i for i in range(start or 0, len(lines)) if lines[i] == f"END {name}"), None)
    if start is None or end is None:
        fail(f"no {name} section")
    return start + 1, end


def nets(lines):
    """Each net of the NETS section as [name, first line, end line, clock]."""
    start, end = section(lines, "NETS")
    found = []
    for index in range(start, end):
        if lines[index].startswith("    - "):
            found.append([lines[index].split()[1], index, None, False])
        elif not found:
            fail(f"line {index + 1} of NETS belongs to no net")
        if "+ USE CLOCK" in lines[index]:
            found[-1][3] = True
    for this, after in zip(found, found[1:] + [[None, end]]):
        this[2] = after[1]
    return found


def tracks(lines):
    """Start and step of each layer and axis that has a single track pattern."""
    patterns = {}
    for line in lines:
        found = re.match(r"TRACKS ([XY]) (-?\d+) DO \d+ STEP (\d+) LAYER (\S+) ;$", line)
        if found:
            axis, start, step, layer = found.groups()
            patterns.setdefault((layer, axis), set()).add((int(start), int(step)))
    return {key: next(iter(values)) for key, values in patterns.items() if len(values) == 1}


def die_area(lines):
    for line in lines:
        found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$", line)
        if found:
            return tuple(int(v) for v in found.groups())
    fail("no DIEAREA")


def keepout(lines):
    die = die_area(lines)
    start, end = section(lines, "BLOCKAGES")
    for line in lines[start:end]:
        found = re.match(r"\s+- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$", line)
        if found:
            box = tuple(int(v) for v in found.groups())
            if box[2] == die[2] and box[1] == die[1]:
                return box
    fail("no hard placement blockage in the southeast corner")


def pin_place(lines, name):
    """Line index and place of a pin's FIXED or PLACED statement."""
    start, end = section(lines, "PINS")
    head = next((i for i in range(start, end) if lines[i].startswith(f"    - {name} ")), None)
    if head is None:
        fail(f"no pin {name}")
    for index in range(head, end):
        found = PLACE.search(lines[index])
        if found:
            return index, int(found.group(2)), int(found.group(3))
        if index > head and lines[index].startswith("    - "):
            break
    fail(f"pin {name} has no place")


def replace_place(lines, index, x, y):
    lines[index], count = PLACE.subn(lambda m: f"+ {m.group(1)} ( {x} {y} ) {m.group(4)}", lines[index], count=1)
    if count != 1:
        fail(f"line {index + 1} holds no place")


def block_masters(lef_dir):
    masters = set()
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", open(path).read(), re.S | re.M):
            if re.search(r"^\s*CLASS BLOCK", body, re.M):
                masters.add(name)
    if not masters:
        fail(f"no block in the LEFs of {lef_dir}")
    return masters


def component(lines, accept):
    start, end = section(lines, "COMPONENTS")
    for index in range(start, end):
        words = lines[index].split()
        if words[:1] == ["-"] and accept(words[1], words[2]) and PLACE.search(lines[index]):
            return index, words[1], words[2]
    fail("no component to move")


# ROUTING FAULTS
def shift_segment(lines, wanted, label):
    """Moves one plain segment of the first net that `wanted` accepts across its direction by one track."""
    steps = tracks(lines)
    for name, first, last, clock in nets(lines):
        if not wanted(name, clock):
            continue
        for index in range(first, last):
            found = SEGMENT.match(lines[index])
            if not found:
                continue
            prefix, layer, x, y, x2, y2, end = found.groups()
            if x2 == "*" and y2 != "*" and (layer, "X") in steps:
                moved = f"( {int(x) + steps[(layer, 'X')][1]} {y} ) ( * {y2} )"
            elif y2 == "*" and x2 != "*" and (layer, "Y") in steps:
                moved = f"( {x} {int(y) + steps[(layer, 'Y')][1]} ) ( {x2} * )"
            else:
                continue
            print(f"bad_defs: {label}: net {name}, {lines[index].strip()} moved to {layer} {moved}")
            lines[index] = f"{prefix}{layer} {moved}{end or ''}"
            return name
    fail(f"no segment to move for {label}")


def unmark_clocks(lines):
    start, end = section(lines, "NETS")
    count = 0
    for index in range(start, end):
        if "+ USE CLOCK" in lines[index]:
            lines[index] = lines[index].replace("+ USE CLOCK", "+ USE SIGNAL")
            count += 1
    return count


def split_one(bodies):
    for position, body in enumerate(bodies):
        found = PLAIN.fullmatch(body)
        if not found:
            continue
        layer, x, y, x2, y2 = found.groups()
        if x2 == "*" and y2 != "*" and abs(int(y2) - int(y)) >= 2:
            middle = (int(y) + int(y2)) // 2
            parts = [f"{layer} ( {x} {y} ) ( * {middle} )", f"{layer} ( {x} {middle} ) ( * {y2} )"]
        elif y2 == "*" and x2 != "*" and abs(int(x2) - int(x)) >= 2:
            middle = (int(x) + int(x2)) // 2
            parts = [f"{layer} ( {x} {y} ) ( {middle} * )", f"{layer} ( {middle} {y} ) ( {x2} * )"]
        else:
            continue
        bodies[position:position + 1] = parts
        return 1
    return 0


def reorder_and_split(lines):
    """Every net's wiring statements in reverse order, and one segment of each clock net split in two."""
    result = []
    cursor = 0
    reordered = split = 0
    for name, first, last, clock in nets(lines):
        result.extend(lines[cursor:first])
        block = lines[first:last]
        head = next((i for i, line in enumerate(block) if WIRING.match(line)), len(block))
        wiring = block[head:]
        if wiring and all(WIRING.match(line) for line in wiring) and wiring[-1].endswith(" ;"):
            bodies = [WIRING.sub("", line).removesuffix(" ;").rstrip() for line in wiring]
            if clock:
                split += split_one(bodies)
            bodies.reverse()
            wiring = [f"      + ROUTED {bodies[0]}"] + [f"      NEW {body}" for body in bodies[1:]]
            wiring[-1] += " ;"
            reordered += 1
        result.extend(block[:head] + wiring)
        cursor = last
    result.extend(lines[cursor:])
    print(f"bad_defs: reordered: wiring of {reordered} nets reversed, one segment split in {split} clock nets")
    return result


# LAYOUT FAULTS
def move_macro(lines, macros):
    index, name, master = component(lines, lambda name, master: master in macros)
    found = PLACE.search(lines[index])
    x, y = int(found.group(2)), int(found.group(3))
    replace_place(lines, index, x + SITE_WIDTH, y)
    print(f"bad_defs: macro_moved: {name} ({master}) from x {x} to {x + SITE_WIDTH}")


def llr_pin_west(lines):
    die = die_area(lines)
    start, step = tracks(lines)[("M5", "X")]
    x = start + ((die[0] + die[2]) // 4 - start) // step * step
    index, old_x, y = pin_place(lines, "llr_data[95]")
    replace_place(lines, index, x, y)
    print(f"bad_defs: llr_west: llr_data[95] from x {old_x} to {x}, west of the middle at {(die[0] + die[2]) / 2:g}")


def llr_pins_swapped(lines):
    first, first_x, first_y = pin_place(lines, "llr_first")
    last, last_x, last_y = pin_place(lines, "llr_last")
    replace_place(lines, first, last_x, last_y)
    replace_place(lines, last, first_x, first_y)
    print(f"bad_defs: llr_swapped: llr_first at x {last_x}, llr_last at x {first_x}")


def llr_bus_shifted(lines, distance):
    start, end = section(lines, "PINS")
    names = [lines[i].split()[1] for i in range(start, end) if lines[i].startswith("    - llr_")]
    for name in names:
        index, x, y = pin_place(lines, name)
        replace_place(lines, index, x - distance, y)
    print(f"bad_defs: llr_shifted: {len(names)} LLR pins moved west by {distance}")


def pin_moved(lines, name):
    start, step = tracks(lines)[("M4", "Y")]
    index, x, y = pin_place(lines, name)
    replace_place(lines, index, x, y + step)
    print(f"bad_defs: pin_moved: {name} from y {y} to {y + step}")


def cell_in_keepout(lines, macros):
    box = keepout(lines)
    index, name, master = component(lines, lambda name, master: master not in macros)
    x = (box[0] + box[2]) // 2 // SITE_WIDTH * SITE_WIDTH
    y = (box[1] + box[3]) // 2 // 270 * 270
    replace_place(lines, index, x, y)
    print(f"bad_defs: keepout_cell: {name} ({master}) placed at ({x}, {y})")


def wire_in_keepout(lines):
    box = keepout(lines)
    steps = tracks(lines)
    for name, first, last, clock in nets(lines):
        for index in range(first, last):
            found = SEGMENT.match(lines[index])
            if not found or found.group(6) != "*" or (found.group(2), "Y") not in steps:
                continue
            prefix, layer, x, y, x2, _, end = found.groups()
            if max(int(x), int(x2)) <= box[0] + 1000:
                continue
            start, step = steps[(layer, "Y")]
            inside = start + ((box[1] + box[3]) // 2 - start) // step * step
            lines[index] = f"{prefix}{layer} ( {x} {inside} ) ( {x2} * ){end or ''}"
            print(f"bad_defs: keepout_wire: net {name}, {layer} segment from y {y} to {inside}")
            return
    fail("no segment reaches over the keep-out")


def unreadable_line(lines):
    for name, first, last, clock in nets(lines):
        for index in range(first, last):
            found = SEGMENT.match(lines[index])
            if found:
                prefix, layer, x, y, x2, y2, end = found.groups()
                broken = f"      NEW {layer} ( {x} ) ( {x2} {y2} )"
                lines.insert(index + 1, broken)
                print(f"bad_defs: unreadable: net {name}, line {index + 2} reads '{broken.strip()}'")
                return
    fail("no segment to copy")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base_def")
    parser.add_argument("revision_def")
    parser.add_argument("out")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7", "lef"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    macros = block_masters(args.lef_dir)

    # ROUTING
    base = read(args.base_def)
    lines = list(base)
    shift_segment(lines, lambda name, clock: clock, "clock_moved")
    write(os.path.join(args.out, "clock_moved.def"), lines)

    # Without USE CLOCK the comparison must find the clock nets by their names and pins.
    print(f"bad_defs: unmarked: USE CLOCK taken off {unmark_clocks(lines)} nets")
    write(os.path.join(args.out, "unmarked_clock_moved.def"), lines)
    lines = list(base)
    unmark_clocks(lines)
    write(os.path.join(args.out, "unmarked_base.def"), lines)

    lines = list(base)
    signal = shift_segment(lines, lambda name, clock: not clock, "signal_moved")
    write(os.path.join(args.out, "signal_moved.def"), lines)
    with open(os.path.join(args.out, "allow_signal.txt"), "w") as out:
        out.write(signal + "\n")
    with open(os.path.join(args.out, "allow_none.txt"), "w") as out:
        out.write("# no net may change\n")

    write(os.path.join(args.out, "reordered.def"), reorder_and_split(base))
    del base

    # REVISION B LAYOUT
    revision = read(args.revision_def)
    faults = [("macro_moved", lambda lines: move_macro(lines, macros)),
              ("llr_west", llr_pin_west),
              ("llr_swapped", llr_pins_swapped),
              ("llr_shifted", lambda lines: llr_bus_shifted(lines, 3 * 480)),
              ("pin_moved", lambda lines: pin_moved(lines, "tone_valid")),
              ("keepout_cell", lambda lines: cell_in_keepout(lines, macros)),
              ("keepout_wire", wire_in_keepout),
              ("unreadable", unreadable_line)]
    for name, make in faults:
        lines = list(revision)
        make(lines)
        write(os.path.join(args.out, f"revb_{name}.def"), lines)


if __name__ == "__main__":
    main()
