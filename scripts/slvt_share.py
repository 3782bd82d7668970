#!/usr/bin/env python3
# Share of SLVT cells among the standard cells of a netlist or database

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from netlist import Netlist, write_from_database

# taps, fillers and decaps carry no logic and are left out of the count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist")
    source.add_argument("--odb")
    parser.add_argument("--work", required=True)
    parser.add_argument("--limit-pct", type=float, default=32.0)
    arguments = parser.parse_args()

    verilog = arguments.netlist
    if arguments.odb:
        work = Path(arguments.work)
        work.mkdir(parents=True, exist_ok=True)
        verilog = work / "netlist.v"
        try:
            write_from_database(arguments.odb, verilog, work / "write_verilog.log")
        except RuntimeError as error:
            print(f"FAIL: {error}")
            return 1
    if not Path(verilog).exists():
        print(f"FAIL: no netlist at {verilog}")
        return 1
    netlist = Netlist(verilog)

    # cells by threshold voltage
    flavors = Counter()
    for cell, _ in netlist.instances.values():
        match = FLAVOR.search(cell)
        if match and not PHYSICAL.match(cell):
            flavors[match.group(1)] += 1
    total = sum(flavors.values())
    if total == 0:
        print(f"FAIL: no standard cells found in {verilog}")
        return 1
    share = 100.0 * flavors["SL"] / total
    print(f"standard cells {total}: RVT {flavors['R']}, LVT {flavors['L']}, SLVT {flavors['SL']}")
    print(f"SLVT share {share:.2f}% (limit {arguments.limit_pct:g}%)")

    if share > arguments.limit_pct:
        print(f"FAIL: SLVT share {share:.2f}% is over {arguments.limit_pct:g}%")
        return 1
    print("PASS: SLVT share")
    return 0


if __name__ == "__main__":
    sys.exit(main())
