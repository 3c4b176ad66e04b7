#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Deliberate test bug: moves the scan input of the flop "
                                                 "that follows the valid's input register in its chain onto the ECO's "
                                                 "net at that register's data input, in place.")
    parser.add_argument("netlist")
    parser.add_argument("--register", default=r"u_ingress.tone_valid_q$_DFF_P_")
    args = parser.parse_args()

    text = open(args.netlist).read()
    register = re.search(r"SDFH\w+\s+\\" + re.escape(args.register) + r"\s*\(([^;]*)\);", text)
    if not register:
        sys.exit(f"scan_input_on_eco_net: no scan flop {args.register} in {args.netlist}")
    output = re.search(r"\.QN\(([^)]*)\)", register.group(1))
    data = re.search(r"\.D\(([^)]*)\)", register.group(1))
    if not output or not data:
        sys.exit(f"scan_input_on_eco_net: {args.register} has no QN or D net")
    args.net = data.group(1).strip()
    pattern = r"(\.SI\()\s*" + re.escape(output.group(1).strip()) + r"\s*(\))"
    text, count = re.subn(pattern, r"\g<1>" + args.net + r"\2", text, count=1)
    if count != 1:
        sys.exit(f"scan_input_on_eco_net: no scan input on {output.group(1).strip()}")
    with open(args.netlist, "w") as out:
        out.write(text)
    print(f"scan_input_on_eco_net: the scan input on {output.group(1).strip()} moved onto {args.net} in {args.netlist}")


if __name__ == "__main__":
    main()
