#!/usr/bin/env python3
"""SLVT share of standard cells"""

import argparse
import re
import sys

LIMIT_PCT = 32.0
CELL_PATTERN = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

# Physical-only cells carry no logic and are left out of the count, as in the flow's own figures.
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")


def def_masters(path):
    masters = []
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                return masters
            elif in_components:
                fields = line.split()
                if len(fields) >= 3 and fields[0] == "-":
                    masters.append(fields[2])
    raise ValueError("no complete COMPONENTS section")


def netlist_masters(path):
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    masters = []
    with open(path) as handle:
        for line in handle:
            match = instance.match(line)
            if match and match.group(1) not in keywords:
                masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="DEF or Verilog netlist")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest SLVT share in percent")
    args = parser.parse_args()

    # Read the instance masters
    print(f"check_vt: reading {args.design}")
    try:
        if args.design.endswith(".def"):
            masters = def_masters(args.design)
        else:
            masters = netlist_masters(args.design)
    except (OSError, ValueError) as error:
        print(f"check_vt: cannot read {args.design}: {error}")
        print("FAIL")
        return 1

    # Count logic cells by flavour
    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    others = 0
    for master in masters:
        match = CELL_PATTERN.match(master)
        if not match:
            others += 1
        elif not master.startswith(PHYSICAL_PREFIXES):
            counts[FLAVOURS[match.group(2)]] += 1
    cells = sum(counts.values())
    print(f"check_vt: {len(masters)} instances, {cells} logic cells, {others} macros or other masters")
    if cells == 0:
        print("check_vt: no standard cells found")
        print("FAIL")
        return 1

    # Report each flavour and judge the SLVT share
    print(f"{'flavour':<8} {'cells':>8} {'share %':>8}")
    for flavour, count in counts.items():
        print(f"{flavour:<8} {count:>8} {100.0 * count / cells:>8.1f}")
    share = 100.0 * counts["SLVT"] / cells
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"slvt_share_pct {share:.1f} limit {args.limit:.0f} {verdict}")
    print(verdict)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
