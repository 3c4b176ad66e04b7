#!/usr/bin/env python3
import argparse
import os
import sys

import netlist

LIMIT_PCT = 28.0


def fail(message):
    print(f"FAIL slvt_share: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()
    if not os.path.isfile(args.netlist):
        fail(f"no netlist {args.netlist}")
    try:
        module = netlist.read(args.netlist, "demap")
    except netlist.NetlistError as error:
        fail(str(error))

    # Taps, fill and decaps connect nothing, so they are not counted as instances.
    counted = [master for master, pins in module.instances.values() if any(pins.values())]
    physical = len(module.instances) - len(counted)
    if not counted:
        fail(f"{args.netlist} has no instance")
    slvt = sum(1 for master in counted if master.endswith("_SL"))
    share = 100.0 * slvt / len(counted)
    print(f"slvt_share: {args.netlist}, {slvt} SLVT of {len(counted)} instances ({physical} physical-only cells left out)")
    spares = [master for name, (master, pins) in module.instances.items()
              if name.startswith("spare_") and any(pins.values())]
    if spares:
        print(f"slvt_share: {len(spares)} spare cells counted among them, "
              f"{sum(1 for master in spares if master.endswith('_SL'))} SLVT")
    print(f"FIGURE slvt_pct {share:.2f}")
    if share > LIMIT_PCT:
        fail(f"{share:.2f}% SLVT, above {LIMIT_PCT:g}%")
    print(f"PASS slvt_share: {share:.2f}% SLVT, at most {LIMIT_PCT:g}%")


if __name__ == "__main__":
    main()
