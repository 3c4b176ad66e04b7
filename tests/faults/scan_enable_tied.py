#!/usr/bin/env python3
import argparse
import re
import sys

# The flop sits on the decoder clock's chain, whose tail the shift simulation reads.
FLOP = r"u_deint.u_output.llr_data[0]$_DFF_P_"


def main():
    parser = argparse.ArgumentParser(description="Ties the scan enable of one scan flop low, in place.")
    parser.add_argument("netlist")
    args = parser.parse_args()

    text = open(args.netlist).read()
    pattern = r"(SDFH\w+\s+\\" + re.escape(FLOP) + r"\s*\([^;]*?\.SE\()[^)]*(\))"
    text, count = re.subn(pattern, r"\g<1>1'b0\2", text, count=1)
    if count != 1:
        sys.exit(f"scan_enable_tied: no scan flop {FLOP} in {args.netlist}")
    with open(args.netlist, "w") as out:
        out.write(text)
    print(f"scan_enable_tied: SE of {FLOP} tied low in {args.netlist}")


if __name__ == "__main__":
    main()
