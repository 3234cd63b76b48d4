#!/usr/bin/env python3
# ECO design description

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--sources", required=True)
    parser.add_argument("--runs", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # Point every RTL and bench file at the patched copy
    def patched(path):
        if path.startswith(("rtl/", "tb/")):
            moved = os.path.join(args.sources, path)
            if not os.path.isfile(moved):
                sys.exit("eco_design: %s is missing from the patched copy" % moved)
            return moved
        return path

    design["files"] = [patched(path) for path in design["files"]]
    design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]

    # Add the runs of the test patch
    runs = args.runs.split()
    if not runs:
        sys.exit("eco_design: no new runs given")
    for run in runs:
        plusargs = "+test=%s" % run
        if plusargs in design["bench"]["plusargs"]:
            sys.exit("eco_design: %s is already a run" % run)
        design["bench"]["plusargs"].append(plusargs)

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print("eco_design: %d RTL files and %d runs in %s" % (len(design["files"]), len(design["bench"]["plusargs"]), args.out))


if __name__ == "__main__":
    main()
