#!/usr/bin/env python3
"""Pivot path check"""

import argparse
import os
import re
import subprocess
import sys

LIMIT_CYCLES = 24
ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
PROBE_SOURCES = [
    "rtl/iue_pkg.sv",
    "rtl/iue_engine_pkg.sv",
    "rtl/iue_bank_split.sv",
    "rtl/iue_rcp_table.sv",
    "rtl/iue_rcp.sv",
    "rtl/iue_xbar.sv",
    "rtl/iue_sram_256x128.sv",
    "tb/macros/fakeram_256x128.v",
    "scripts/pivot_probe.sv",
]


class CheckError(Exception):
    pass


def timing_rows(path):
    """Rows of the engine timing table as {writer: [columns]}"""
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^Timing\n-+\n(.*?)(?:^\S[^\n]*\n[-=~]+\n|\Z)", text, re.S | re.M)
    if not section:
        raise CheckError(f"{path} has no Timing section")
    rows = {}
    current = None
    for line in section.group(1).splitlines():
        start = re.match(r"^\s*\* - (.*)$", line)
        cell = re.match(r"^\s{5,}- (.*)$", line)
        if start:
            current = [start.group(1).strip()]
            rows[current[0]] = current
        elif cell and current is not None:
            current.append(cell.group(1).strip())
    return rows


def offset(cell, rcp_latency, path, writer):
    """Cycles after issue in a cell such as 't + 3 + ``RCP_LATENCY``'"""
    expression = cell.replace("``", "").replace(" ", "")
    match = re.fullmatch(r"t((?:\+(?:\d+|RCP_LATENCY))+)", expression)
    if not match:
        raise CheckError(f"cannot read '{cell}' for {writer} in {path}")
    total = 0
    for term in match.group(1).split("+")[1:]:
        total += rcp_latency if term == "RCP_LATENCY" else int(term)
    return total


def package_value(name):
    with open(os.path.join(ROOT, "rtl/iue_pkg.sv")) as handle:
        match = re.search(rf"parameter\s+int\s+{name}\s*=\s*(\d+)", handle.read())
    if not match:
        raise CheckError(f"{name} not found in the RTL package")
    return int(match.group(1))


def derive(engine_doc):
    """Issue-to-lane cycles of LOAD_BC followed by RSQRT, from the engine timing"""
    rcp_latency = package_value("RCP_LATENCY")
    rows = timing_rows(engine_doc)
    load = next((row for key, row in rows.items() if key == "``LOAD_BC``"), None)
    rsqrt = next((row for key, row in rows.items() if "``RSQRT``" in key), None)
    if load is None or rsqrt is None or len(load) < 3 or len(rsqrt) < 2:
        raise CheckError(f"{engine_doc} lacks the LOAD_BC or RSQRT timing row")
    load_to_rsqrt = offset(load[2], rcp_latency, engine_doc, "LOAD_BC")
    rsqrt_to_lanes = offset(rsqrt[1], rcp_latency, engine_doc, "RSQRT")
    return rcp_latency, load_to_rsqrt, rsqrt_to_lanes


def measure(build, jobs):
    """Run the probe on the RTL and return the cycles of the read, the RSQRT issue and the lanes"""
    os.makedirs(build, exist_ok=True)
    sources = [os.path.join(ROOT, source) for source in PROBE_SOURCES]
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--top-module", "pivot_probe",
               "-Mdir", os.path.join(build, "obj"), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-TIMESCALEMOD"] + sources
    print("check_pivot_path: building the probe with Verilator")
    with open(os.path.join(build, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=1800).returncode != 0:
            raise CheckError(f"the probe does not build, see {build}/build.log")
    print("check_pivot_path: running the probe")
    result = subprocess.run([os.path.join(build, "obj", "Vpivot_probe")], capture_output=True, text=True,
                            timeout=600)
    for line in result.stdout.splitlines():
        if line.startswith("pivot_probe"):
            print(line)
    match = re.search(r"^PROBE read=(\d+) rsqrt=(\d+) lanes=(\d+) root=([0-9a-f]+)$", result.stdout, re.M)
    if result.returncode != 0 or not match:
        raise CheckError("the probe gave no measurement")
    return int(match.group(1)), int(match.group(2)), int(match.group(3)), match.group(4)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engine-doc", default=os.path.join(ROOT, "doc/engine.rst"))
    parser.add_argument("--build", default=os.path.join(ROOT, "build/checks/pivot"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--limit", type=int, default=LIMIT_CYCLES)
    args = parser.parse_args()

    try:
        # Derive the path from the engine timing
        print(f"check_pivot_path: reading the engine timing in {args.engine_doc}")
        rcp_latency, load_to_rsqrt, rsqrt_to_lanes = derive(args.engine_doc)
        derived = load_to_rsqrt + rsqrt_to_lanes
        print(f"check_pivot_path: LOAD_BC to RSQRT {load_to_rsqrt}, RSQRT to the lanes {rsqrt_to_lanes} "
              f"(RCP_LATENCY {rcp_latency})")

        # Measure it on the RTL
        read, rsqrt, lanes, root = measure(args.build, args.jobs)
    except (OSError, CheckError, subprocess.TimeoutExpired) as error:
        print(f"check_pivot_path: {error}")
        print("FAIL")
        return 1

    # Report and judge
    # The probe counts cycles from the LOAD_BC issue. The pivot path runs from the macro read to the cycle at whose
    # end the last lane's broadcast register holds the root, and the issue-based figure bounds it from above.
    measured = lanes - read
    rows = [
        ("issue to lanes, engine timing", derived, derived <= args.limit),
        ("issue to lanes, RTL", lanes, lanes <= args.limit and lanes == derived),
        ("RSQRT issue after LOAD_BC, RTL", rsqrt, rsqrt == load_to_rsqrt),
        ("SRAM read to lanes, RTL", measured, measured <= args.limit),
    ]
    print(f"{'item':<32} {'cycles':>6}  verdict")
    for item, cycles, good in rows:
        print(f"{item:<32} {cycles:>6}  {'PASS' if good else 'FAIL'}")
    passed = all(good for _, _, good in rows) and root == "3f000000"
    if root != "3f000000":
        print(f"check_pivot_path: the probe's root of 4.0 is {root}, not 3f000000")
    print(f"pivot_path_cycles {measured} limit {args.limit} {'PASS' if passed else 'FAIL'}")
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
