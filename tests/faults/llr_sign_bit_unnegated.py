#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Leaves the sign bit of one LLR un-negated in revision C's "
                                                 "netlist, in place: its output register takes revision B's bit "
                                                 "again, and the negation cell's output is left unread.")
    parser.add_argument("netlist")
    parser.add_argument("llr", type=int, help="LLR number, 0 to 15")
    args = parser.parse_args()

    text = open(args.netlist).read()
    prefix = f"eco_negate_{args.llr}_5"
    cell = re.search(r"XOR2x1_ASAP7_75t_R\s+" + prefix + r"_xor\s*\((.*?)\);", text, re.S)
    if cell is None:
        sys.exit(f"llr_sign_bit_unnegated: no cell {prefix}_xor in {args.netlist}")
    found = re.search(r"\.A\(([^()]+)\)", cell.group(1))
    if found is None:
        sys.exit(f"llr_sign_bit_unnegated: {prefix}_xor has no A pin")
    original = found.group(1).strip()

    bit = 6 * args.llr + 5
    register = re.escape(f"\\u_deint.u_output.llr_data[{bit}]$_DFF_P_")
    pattern = re.compile(r"(" + register + r"\s*\((?:[^;]*?))\.D\(" + re.escape(prefix) + r"_data\)", re.S)
    text, count = pattern.subn(lambda m: m.group(1) + f".D({original})", text)
    if count != 1:
        sys.exit(f"llr_sign_bit_unnegated: the register of llr_data[{bit}] does not read {prefix}_data")
    with open(args.netlist, "w") as out:
        out.write(text)
    print(f"llr_sign_bit_unnegated: llr_data[{bit}] register reads {original} again, not {prefix}_data")


if __name__ == "__main__":
    main()
