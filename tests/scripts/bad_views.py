#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys

VIEW_FILES = ("demap.lef", "demap.v", "demap_pin_order.txt", "demap_func.sdc",
              "demap_ss.lib", "demap_tt.lib", "demap_ff.lib")
CORNERS = ("SS", "TT", "FF")


def stop(message):
    sys.exit(f"bad_views: {message}")


# A full set of the views that the check reads, each case in a folder of its own.
def copy_views(views, out, case):
    folder = os.path.join(out, case)
    os.makedirs(folder, exist_ok=True)
    for name in VIEW_FILES:
        shutil.copyfile(os.path.join(views, name), os.path.join(folder, name))
    return folder


def rewrite(path, change):
    with open(path) as file:
        text = file.read()
    with open(path, "w") as file:
        file.write(change(text))
    print(f"bad_views: {path}")


# The track pitch of a layer across the given axis, from the routed DEF.
def track_step(def_file, layer, axis):
    with open(def_file) as file:
        for line in file:
            found = re.match(rf"\s*TRACKS\s+{axis}\s+\S+\s+DO\s+\d+\s+STEP\s+(\d+)\s+LAYER\s+{re.escape(layer)}\s*;", line)
            if found:
                return int(found.group(1))
            if line.startswith("COMPONENTS"):
                break
    stop(f"{def_file} has no {axis} tracks on {layer}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", help="folder of the hand-off views")
    parser.add_argument("def_file", help="the routed DEF of the same revision")
    parser.add_argument("signoff", help="the sign-off run's folder of the same revision")
    parser.add_argument("work", help="the hand-off work folder, with the clock arrivals of each timing view's session")
    parser.add_argument("out")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # UNCHANGED
    copy_views(args.views, args.out, "unchanged")

    # LEF PIN MOVED BY ONE TRACK
    # tone_valid is on the west edge, so it moves along y by one track of its layer.
    folder = copy_views(args.views, args.out, "lef_pin_moved")

    def move(text):
        pin = re.search(r"^\s*PIN tone_valid\s*$(.*?)^\s*END tone_valid\s*$", text, re.M | re.S)
        if pin is None:
            stop("the abstract has no pin tone_valid")
        layers = re.findall(r"^\s*LAYER (\S+) ;", pin.group(1), re.M)
        rects = re.findall(r"^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;)", pin.group(1), re.M)
        if len(rects) != 1 or len(set(layers)) != 1:
            stop(f"tone_valid has {len(rects)} shapes on {layers}")
        step = track_step(args.def_file, layers[0], "Y") / 1000.0
        lead, x1, y1, x2, y2, tail = rects[0]
        moved = f"{lead}{x1} {float(y1) + step:.3f} {x2} {float(y2) + step:.3f}{tail}"
        body = pin.group(1).replace("".join((lead, x1, " ", y1, " ", x2, " ", y2, tail)), moved)
        print(f"bad_views: tone_valid moved by {step:.3f} um along y on {layers[0]}")
        return text[:pin.start(1)] + body + text[pin.end(1):]

    rewrite(os.path.join(folder, "demap.lef"), move)

    # PIN ORDER LINE WITH ITS COORDINATES SWAPPED
    folder = copy_views(args.views, args.out, "pin_order_xy")

    def swap_pair(text):
        swapped, count = re.subn(r"^(west\s+\S+\s+)(\S+)(\s+)(\S+)(\s+tone_valid)$", r"\g<1>\4\3\2\5", text, flags=re.M)
        if count != 1:
            stop("the pin order has no west line for tone_valid")
        return swapped

    rewrite(os.path.join(folder, "demap_pin_order.txt"), swap_pair)

    # PIN ORDER WITH TWO NEIGHBOURS SWAPPED
    folder = copy_views(args.views, args.out, "pin_order_neighbours")

    def swap_neighbours(text):
        lines = text.splitlines(keepends=True)
        index = next((i for i, line in enumerate(lines) if line.split()[-1:] == ["tone_valid"]), None)
        if index is None or index + 1 >= len(lines) or lines[index].split()[0] != lines[index + 1].split()[0]:
            stop("tone_valid has no neighbour on its edge in the pin order")
        first, second = lines[index].split()[-1], lines[index + 1].split()[-1]
        lines[index] = lines[index][:lines[index].rindex(first)] + second + "\n"
        lines[index + 1] = lines[index + 1][:lines[index + 1].rindex(second)] + first + "\n"
        print(f"bad_views: {first} and {second} swapped")
        return "".join(lines)

    rewrite(os.path.join(folder, "demap_pin_order.txt"), swap_neighbours)

    # LIBERTY OUTPUT ARC 20 PS SLOWER
    # Every clock-to-output table of llr_data[7] in the slow view, early and late.
    folder = copy_views(args.views, args.out, "liberty_arc_slower")

    def slow_down(text):
        unit = re.search(r'time_unit\s*:\s*"?(\d+)(ps|ns)"?', text)
        if unit is None:
            stop("the slow view gives no time unit")
        added = 20.0 / (float(unit.group(1)) * (1000.0 if unit.group(2) == "ns" else 1.0))
        start = text.find('pin("llr_data[7]")')
        end = text.find("\n    pin(", start + 1)
        if start < 0 or end < 0:
            stop("the slow view has no pin llr_data[7]")
        count = 0

        def shift(found):
            nonlocal count
            count += 1
            rows = re.sub(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", lambda v: f"{float(v.group(0)) + added:.6g}", found.group(2))
            return found.group(1) + rows + found.group(3)

        pin = re.sub(r"(cell_(?:rise|fall)\([^)]*\)\s*\{\s*values\()(.*?)(\);)", shift, text[start:end], flags=re.S)
        if count != 4:
            stop(f"llr_data[7] has {count} clock-to-output tables, not 4")
        print(f"bad_views: llr_data[7] clock to output {count} tables slower by 20 ps")
        return text[:start] + pin + text[end:]

    rewrite(os.path.join(folder, "demap_ss.lib"), slow_down)

    # NETLIST WITHOUT LLR_READY
    folder = copy_views(args.views, args.out, "netlist_port_missing")

    def drop_port(text):
        header, count = re.subn(r"\n\s*llr_ready,", "", text, count=1)
        body, found = re.subn(r"^\s*input llr_ready;\n", "", header, count=1, flags=re.M)
        if count != 1 or found != 1:
            stop("the netlist has no port llr_ready in its list and declarations")
        return body

    rewrite(os.path.join(folder, "demap.v"), drop_port)

    # SIGN-OFF WITHOUT ONE PORT'S SLACK
    # At TT the endpoint lines of tone_valid are left out, so that corner has no slack for it.
    folder = copy_views(args.views, args.out, "signoff_no_port_slack")
    for corner in CORNERS:
        target = os.path.join(folder, "signoff", "timing", "func", corner)
        os.makedirs(target, exist_ok=True)
        source = os.path.join(args.signoff, "timing", "func", corner, "sta.tsv")
        with open(source) as file:
            lines = file.readlines()
        if corner == "TT":
            kept = [line for line in lines if not (line.startswith("slack\t") and line.rstrip("\n").endswith("\ttone_valid"))]
            if len(lines) - len(kept) != 2:
                stop(f"{source} has {len(lines) - len(kept)} slack lines of tone_valid, not 2")
            lines = kept
        with open(os.path.join(target, "sta.tsv"), "w") as file:
            file.writelines(lines)
    print(f"bad_views: {folder}/signoff without the TT slack of tone_valid")

    # LIBERTY EARLY OUTPUT ARC WITHOUT ITS DERATE
    # The early clock-to-output tables of llr_data[7] in the slow view, divided by the sign-off's
    # early derate, as the layout tool writes them.
    folder = copy_views(args.views, args.out, "liberty_output_underated")
    signoff_ss = os.path.join(args.signoff, "timing", "func", "SS", "sta.tsv")
    with open(signoff_ss) as file:
        derates = [line.split("\t") for line in file if line.startswith("sdc\tset_timing_derate\t-early\t")]
    if len(derates) != 1:
        stop(f"{signoff_ss} has {len(derates)} design-wide early derates, not 1")
    early_derate = float(derates[0][-1])

    def underate(text):
        start = text.find('pin("llr_data[7]")')
        end = text.find("\n    pin(", start + 1)
        if start < 0 or end < 0:
            stop("the slow view has no pin llr_data[7]")
        count = 0

        def unscale(found):
            nonlocal count
            if "sdf_cond" not in found.group(0):
                return found.group(0)

            def table(values):
                nonlocal count
                count += 1
                rows = re.sub(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", lambda v: f"{float(v.group(0)) / early_derate:.2f}", values.group(2))
                return values.group(1) + rows + values.group(3)

            return re.sub(r"(cell_(?:rise|fall)\([^)]*\)\s*\{\s*values\()(.*?)(\);)", table, found.group(0), flags=re.S)

        pin = re.sub(r"timing\(\) \{.*?\n      \}", unscale, text[start:end], flags=re.S)
        if count != 2:
            stop(f"llr_data[7] has {count} early clock-to-output tables, not 2")
        print(f"bad_views: llr_data[7] early clock to output {count} tables divided by {early_derate:g}")
        return text[:start] + pin + text[end:]

    rewrite(os.path.join(folder, "demap_ss.lib"), underate)

    # CLOCK ARRIVALS WITHOUT THE REFERENCE REGISTER
    # At SS the register that the sign-off counts dec_clk's budgets from is left out.
    folder = copy_views(args.views, args.out, "arrivals_no_reference")
    with open(signoff_ss) as file:
        references = [line.rstrip("\n").split("\t") for line in file if line.startswith("reference\tdec_clk\t")]
    if len(references) != 1:
        stop(f"{signoff_ss} has {len(references)} reference registers of dec_clk, not 1")
    for corner in CORNERS:
        name = os.path.join(f"liberty_{corner.lower()}", "clock_arrivals.tsv")
        os.makedirs(os.path.join(folder, "work", os.path.dirname(name)), exist_ok=True)
        with open(os.path.join(args.work, name)) as file:
            lines = file.readlines()
        if corner == "SS":
            kept = [line for line in lines if line.split("\t")[:2] != ["dec_clk", references[0][2]]]
            if len(lines) - len(kept) != 1:
                stop(f"{name} has {len(lines) - len(kept)} lines of {references[0][2]}, not 1")
            lines = kept
        with open(os.path.join(folder, "work", name), "w") as file:
            file.writelines(lines)
        ends = os.path.join(f"liberty_{corner.lower()}", "port_ends.tsv")
        shutil.copyfile(os.path.join(args.work, ends), os.path.join(folder, "work", ends))
    print(f"bad_views: {folder}/work without the SS clock arrival at {references[0][2]}")


if __name__ == "__main__":
    main()
