#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys


def write(path, text):
    with open(path, "w") as out:
        out.write(text)
    print(f"bad_inputs: {path}")


def swap(text, a, b):
    marker = "\0"
    return text.replace(a, marker).replace(b, a).replace(marker, b)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="a scan-stitched netlist")
    parser.add_argument("floorplan_def")
    parser.add_argument("rtl_list")
    parser.add_argument("out")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    netlist = open(args.netlist).read()

    # SCAN ENABLE CUT
    # One scan flop takes D instead of SI, which only the shift simulation can see.
    cut, count = re.subn(r"(SDFHx\w+\s+(?!spare_)\S+\s*\([^;]*?\.SE\()[^)]*(\))", r"\g<1>1'b0\2", netlist, count=1)
    if count != 1:
        sys.exit("bad_inputs: no scan flop in the netlist")
    write(os.path.join(args.out, "scan_se_cut.v"), cut)

    # CROSSED CHAINS
    body = netlist.index(");") + 2
    write(os.path.join(args.out, "scan_crossed.v"), netlist[:body] + swap(netlist[body:], "scan_out[2]", "scan_out[3]"))

    # SPARE NAME ON A CHAIN
    # A chain flop under a spare's name: spares must stay off the chains.
    renamed, count = re.subn(r"^( SDFHx\w+ )(?!spare_)(\\\S+ |\w+ )", r"\g<1>spare_chain_flop ", netlist,
                             count=1, flags=re.M)
    if count != 1:
        sys.exit("bad_inputs: no scan flop in the netlist")
    write(os.path.join(args.out, "scan_spare_on_chain.v"), renamed)

    # FLOP ON NO CHAIN
    end = netlist.rindex("endmodule")
    extra = " SDFHx1_ASAP7_75t_R u_off_chain (.CLK(demap_clk),\n    .D(1'b0),\n    .SE(1'b0),\n    .SI(1'b0));\n"
    write(os.path.join(args.out, "scan_off_chain.v"), netlist[:end] + extra + netlist[end:])

    # SLVT EVERYWHERE
    write(os.path.join(args.out, "slvt_everywhere.v"), re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_SL", netlist))

    # WIDE CORE
    # Rows spread by a tenth in x and y, so the same cells fill about 40% of the core.
    def spread(found):
        x, y, count = (int(v) for v in found.group(2, 3, 5))
        return f"{found.group(1)}{round(x * 1.1)} {round(y * 1.1)}{found.group(4)}DO {round(count * 1.1)}"

    floorplan = open(args.floorplan_def).read()
    wide, count = re.subn(r"^(ROW \S+ \S+ )(-?\d+) (-?\d+)( \S+ )DO (\d+)", spread, floorplan, flags=re.M)
    if count == 0:
        sys.exit("bad_inputs: no rows in the floorplan DEF")
    write(os.path.join(args.out, "wide_core.def"), wide)

    # LLR_FIRST WITHOUT RESET
    rtl_dir = os.path.join(args.out, "rtl_llr_first")
    os.makedirs(rtl_dir, exist_ok=True)
    sources = [re.sub(r"//.*", "", line).strip() for line in open(args.rtl_list)]
    copies = []
    for source in filter(None, sources):
        if re.fullmatch(r"\+define\+\w+", source):
            copies.append(source)
            continue
        copy = os.path.join(rtl_dir, os.path.basename(source))
        shutil.copyfile(source, copy)
        copies.append(copy)
    output_stage = os.path.join(rtl_dir, "demap_deint_output.v")
    text = open(output_stage).read()
    if text.count("llr_first <= 1'b0;") != 1:
        sys.exit("bad_inputs: the reset of llr_first is not where it was")
    write(output_stage, text.replace("llr_first <= 1'b0;", ""))
    write(os.path.join(rtl_dir, "files.f"), "\n".join(copies) + "\n")


if __name__ == "__main__":
    main()
