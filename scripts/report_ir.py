#!/usr/bin/env python3
"""Static drop per rail"""

import argparse
import csv
import json
import os
import re
import sys

SUPPLY_V = 0.63
LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")


class ReportError(Exception):
    pass


def from_folder(folder):
    """Worst and mean drop of each rail from the sign-off run's voltage files"""
    rails = {}
    for rail in RAILS:
        path = os.path.join(folder, f"{rail}.voltage.csv")
        print(f"report_ir: reading {path}")
        worst = None
        total = 0.0
        count = 0
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle):
                try:
                    volts = float(row["Voltage"])
                except (KeyError, ValueError):
                    raise ReportError(f"cannot read the line {row} of {path}")
                drop = SUPPLY_V - volts if rail == "VDD" else volts
                total += drop
                count += 1
                if worst is None or drop > worst[0]:
                    worst = (drop, row.get("Instance", "?"), row.get("X location", "?"), row.get("Y location", "?"))
        if count == 0:
            raise ReportError(f"{path} holds no pins")
        rails[rail] = {"worst_mv": 1000.0 * worst[0], "mean_mv": 1000.0 * total / count, "pins": count,
                       "where": f"{worst[1]} ({worst[2]}, {worst[3]})"}
    return rails


def from_record(path):
    """The last figures per rail that the project's record gives, with the run that made them"""
    print(f"report_ir: reading {path}")
    with open(path) as handle:
        text = handle.read()
    paragraphs = re.split(r"\n\s*\n", text)
    for paragraph in reversed(paragraphs):
        flat = " ".join(paragraph.split())
        match = re.search(r"([\d.]+)% on VDD and ([\d.]+)% on VSS \(([\d.]+) and ([\d.]+) mV\)", flat)
        if match:
            run = re.search(r"``((?:signoff|power)_\w+)``", flat)
            if not run:
                raise ReportError(f"the figures in {path} name no run")
            rails = {"VDD": {"worst_mv": float(match.group(3))}, "VSS": {"worst_mv": float(match.group(4))}}
            for rail, share in zip(RAILS, (match.group(1), match.group(2))):
                rails[rail]["share_pct"] = float(share)
            return rails, run.group(1)
    raise ReportError(f"{path} gives no drop on VDD and VSS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir-dir", help="the ir folder of a sign-off run")
    parser.add_argument("--record", default="runs/power_ir.rst", help="the project's record of the drop")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()

    lines = []
    try:
        # Take the figures from the sign-off run if given, else from the record
        if args.ir_dir:
            rails = from_folder(args.ir_dir)
            source = f"sign-off ir folder {os.path.abspath(args.ir_dir)}"
            summary = os.path.join(args.ir_dir, "..", "report.json")
            if os.path.isfile(summary):
                with open(summary) as handle:
                    report = json.load(handle)
                check = report.get("checks", {}).get("ir", {})
                for item in check.get("items", []):
                    lines.append(f"sign-off item {item.get('name')}: {item.get('text')}")
        else:
            rails, run = from_record(args.record)
            source = f"record {args.record}, run {run} (no sign-off ir folder given)"
    except (OSError, ReportError) as error:
        print(f"report_ir: {error}")
        print("FAIL")
        return 1

    # Report each rail and the share left for the SoC grid
    # The block's drop and the SoC grid's drop add, so the SoC keeps what the block leaves of the limit.
    lines.insert(0, f"source: {source}")
    lines.insert(1, f"supply {SUPPLY_V} V at SS, limit {LIMIT_PCT:.0f}% per rail")
    lines.append(f"{'rail':<5} {'worst_mV':>9} {'worst_%':>8} {'mean_mV':>8} {'left_for_SoC_%':>15}  where")
    verdicts = []
    for rail in RAILS:
        figures = rails[rail]
        share = figures.get("share_pct", 100.0 * figures["worst_mv"] / 1000.0 / SUPPLY_V)
        mean = f"{figures['mean_mv']:.2f}" if "mean_mv" in figures else "-"
        lines.append(f"{rail:<5} {figures['worst_mv']:>9.2f} {share:>8.3f} {mean:>8} {LIMIT_PCT - share:>15.3f}  "
                     f"{figures.get('where', '-')}")
        verdicts.append((rail, share, share <= LIMIT_PCT))
    for rail, share, good in verdicts:
        lines.append(f"ir_drop_pct {rail} {share:.3f} limit {LIMIT_PCT:.0f} {'PASS' if good else 'FAIL'}")
    passed = all(good for _, _, good in verdicts)
    for line in lines:
        print(line)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
