#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vt_share.py    SLVT share of standard cells in a netlist or DEF
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

# Physical-only cells carry no logic and are left out of the count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP|fill|tap)", re.I)
FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")


def masters_from_def(text):
    body = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not body:
        raise ValueError("no COMPONENTS section")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", body.group(1), re.M)


def masters_from_verilog(text):
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="DEF or gate-level Verilog")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    text = open(args.design).read()
    masters = masters_from_def(text) if args.design.endswith(".def") else masters_from_verilog(text)
    flavors = Counter()
    for master in masters:
        if PHYSICAL.match(master):
            continue
        flavor = FLAVOR.search(master)
        if flavor:
            flavors[flavor.group(1)] += 1
    total = sum(flavors.values())
    if total == 0:
        print("vt share: no standard cells found in %s" % args.design)
        return 1

    share = 100.0 * flavors["SL"] / total
    for name in ("SL", "L", "R", "SRAM"):
        print("%-5s %7d  %5.1f%%" % (name, flavors[name], 100.0 * flavors[name] / total))
    verdict = "PASS" if share <= args.limit else "FAIL"
    print("%s vt share: SLVT %.1f%% of %d cells, limit %.1f%%" % (verdict, share, total, args.limit))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
