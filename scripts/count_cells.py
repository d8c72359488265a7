#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# count_cells.py  Cell count and Vt share of a netlist
# ---------------------------------------------------------------------------

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
VT_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--slvt-limit", type=float, required=True)
    parser.add_argument("--macros", nargs="*", default=["fakeregfile_32x46", "fakeram_32x46"])
    args = parser.parse_args()

    by_vt = collections.Counter()
    by_master = collections.Counter()
    macros = 0
    with open(args.netlist) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            master = match.group(1)
            if master in args.macros:
                macros += 1
                continue
            suffix = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
            if not suffix or master.startswith(PHYSICAL):
                continue
            by_vt[VT_SUFFIX[suffix.group(1)]] += 1
            by_master[master] += 1

    cells = sum(by_vt.values())
    flops = sum(count for master, count in by_master.items() if master.startswith(("DFF", "SDF")))
    slvt = 100.0 * by_vt["SLVT"] / max(cells, 1)
    print(f"{args.stage + ' cells':<24}{cells:>8}")
    print(f"{args.stage + ' flops':<24}{flops:>8}")
    print(f"{args.stage + ' macros':<24}{macros:>8}")
    for vt in ("LVT", "RVT", "SLVT"):
        print(f"{args.stage + ' ' + vt:<24}{by_vt[vt]:>8}{100.0 * by_vt[vt] / max(cells, 1):>8.1f} %")
    if slvt > args.slvt_limit:
        print(f"warning: SLVT share {slvt:.1f} % is above the specification's {args.slvt_limit:.0f} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
