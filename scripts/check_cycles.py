#!/usr/bin/env python3
"""Full-window iteration cycles against the stated figures"""

import argparse
import re
import subprocess
import sys

# Figures stated before release 2.2's repairs, which no later program may exceed: the README's 449,627 cycles at
# 4 lanes and the model's cycle record at 8 and 10 lanes
LIMITS = {4: 449627, 8: 246459, 10: 246490}


def table(text, source):
    figures = {}
    for line in text.splitlines():
        match = re.match(r"^(\d+)\s+(-?\d+)\s", line + " ")
        if match:
            figures[int(match.group(1))] = int(match.group(2))
    if not figures:
        raise ValueError(f"no cycle table in the output of {source}")
    return figures


def model_figures(command, source):
    print(f"check_cycles: running {' '.join(command)}", flush=True)
    run = subprocess.run(command, capture_output=True, text=True, env={"IUE_ENGINE": "2", "PATH": "/usr/bin:/bin"})
    figures = table(run.stdout, source)
    if run.returncode not in (0, 1) or run.stderr.strip():
        raise ValueError(f"{source} stopped with status {run.returncode}: {run.stderr.strip()[:200]}")
    return figures


def bench_figures(path):
    with open(path) as handle:
        text = handle.read()
    lanes = re.findall(r"^FIGURE lanes (\d+)$", text, re.M)
    cycles = re.findall(r"^FIGURE iteration_cycles (\d+)$", text, re.M)
    if len(lanes) != 1 or len(cycles) != 1:
        raise ValueError(f"{path} holds {len(lanes)} lane and {len(cycles)} cycle figures, not one of each")
    if not re.search(r"^BENCH PASS$", text, re.M) or re.search(r"^BENCH FAIL", text, re.M):
        raise ValueError(f"{path} is not a passing run")
    return {int(lanes[0]): int(cycles[0])}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", help="model binary, whose generated programs are run")
    parser.add_argument("--rom", help="ROM file, whose programs the model runs")
    parser.add_argument("--bench", nargs="*", default=[], help="logs of the bench's workload run")
    args = parser.parse_args()

    sources = []
    try:
        if args.model:
            sources.append(("generated program", model_figures([args.model, "cycles"], "the model"), True))
        if args.model and args.rom:
            sources.append((f"ROM {args.rom}", model_figures([args.model, "cycles-rom", args.rom], args.rom), True))
        for path in args.bench:
            sources.append((f"bench {path}", bench_figures(path), False))
    except (OSError, ValueError) as error:
        print(f"check_cycles: {error}")
        print("FAIL")
        return 1
    if not sources:
        print("check_cycles: nothing to check")
        print("FAIL")
        return 1

    passed = True
    for name, figures, every_count in sources:
        counts = sorted(LIMITS) if every_count else sorted(figures)
        for lanes in counts:
            if lanes not in LIMITS:
                print(f"check_cycles: {name} gives {lanes} lanes, which have no stated figure")
                passed = False
                continue
            cycles = figures.get(lanes)
            good = cycles is not None and 0 <= cycles <= LIMITS[lanes]
            passed &= good
            shown = "missing" if cycles is None else f"{cycles:,}"
            print(f"check_cycles: {name}, {lanes} lanes: {shown} cycles, at most {LIMITS[lanes]:,} "
                  f"{'PASS' if good else 'FAIL'}")
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
