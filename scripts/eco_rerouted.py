#!/usr/bin/env python3
# Nets rerouted by an ECO

import argparse
import hashlib
import sys


# Hash the routing of every net in a DEF
def routes(path):
    found = {}
    name = None
    digest = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                if name is not None:
                    found[name] = digest.hexdigest()
                name = text.split()[1]
                digest = hashlib.sha256()
            elif name is not None and text.startswith(("+ ROUTED", "+ FIXED", "NEW")):
                digest.update(text.encode())
    if name is not None:
        found[name] = digest.hexdigest()
    if not found:
        sys.exit("eco_rerouted: no nets in %s" % path)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--max", type=int, required=True)
    args = parser.parse_args()

    # Compare every net of the final layout with the start
    start = routes(args.start)
    final = routes(args.final)
    removed = [name for name in start if name not in final]
    changed = [name for name in final if start.get(name) != final[name]]
    new = [name for name in changed if name not in start]
    print("eco_rerouted: %d nets rerouted, %d of them new, %d removed" % (len(changed), len(new), len(removed)))
    for name in changed:
        if name in start:
            print("eco_rerouted: %s" % name)
    if removed:
        print("eco_rerouted: FAIL: nets removed: %s" % " ".join(removed[:10]))
        sys.exit(1)
    if len(changed) > args.max:
        print("eco_rerouted: FAIL: %d nets rerouted, more than the %d expected" % (len(changed), args.max))
        sys.exit(1)
    print("eco_rerouted: PASS: at most %d" % args.max)


if __name__ == "__main__":
    main()
