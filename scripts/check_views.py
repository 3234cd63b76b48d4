#!/usr/bin/env python3
"""Hand-off views check"""

import argparse
import fnmatch
import os
import re
import sys

KEEPOUT_UM = 40.0
OPEN_LAYERS = ("M1", "M2", "M3", "M4")
CLOSED_LAYERS = ("M5", "M6", "M7", "M8", "M9")
SUPPLY_LAYERS = {"M8", "M9"}
FILES = ("iue.gds", "iue.lef", "iue_ss.lib", "iue_ff.lib", "iue.v", "iue_ss.spef", "iue_ff.spef",
         "iue_func_ss.sdc", "iue_func_ff.sdc", "iue_shift_ss.sdc", "iue_shift_ff.sdc")
CORNER_VOLTS = {"ss": 0.63, "ff": 0.77}

# Pin edges of the floorplan: streams, clk and rst_n south, control, interrupt and scan west
EDGES = [("s_axis_*", "south"), ("m_axis_*", "south"), ("clk", "south"), ("rst_n", "south"),
         ("s_axil_*", "west"), ("irq", "west"), ("lite_clk", "west"), ("lite_rst_n", "west"), ("scan_*", "west")]


class CheckError(Exception):
    pass


def read_def(path):
    """Die, pins as {name: (use, [(layer, x1, y1, x2, y2)])} and the keep-out blockages, in um"""
    die = None
    pins = {}
    blockages = []
    units = None
    section = None
    current = None
    offsets = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "UNITS":
                units = float(fields[3])
            elif fields[0] == "DIEAREA":
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                die = tuple(numbers[:4])
            elif fields[0] in ("PINS", "BLOCKAGES"):
                section = fields[0]
            elif fields[0] == "END" and len(fields) > 1 and fields[1] in ("PINS", "BLOCKAGES"):
                if fields[1] == "BLOCKAGES":
                    break
                section = None
            elif section == "PINS":
                if fields[0] == "-":
                    use = re.search(r"\+ USE (\w+)", line)
                    current = [fields[1], use.group(1) if use else "SIGNAL", [], re.search(r"DIRECTION (\w+)", line)]
                    pins[fields[1]] = current
                    offsets = []
                elif "+ LAYER" in line:
                    numbers = [float(value) / units for value in re.findall(r"-?\d+", line[line.index("("):])]
                    offsets.append((fields[2], numbers))
                elif "+ PLACED" in line or "+ FIXED" in line:
                    x, y = [float(value) / units for value in re.findall(r"-?\d+", line)[:2]]
                    if fields[-2] != "N":
                        raise CheckError(f"pin {current[0]} is placed {fields[-2]}, only N is read")
                    for layer, (x1, y1, x2, y2) in offsets:
                        current[2].append((layer, x + x1, y + y1, x + x2, y + y2))
            elif section == "BLOCKAGES" and fields[0] == "-":
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                kind = fields[2] if fields[1] == "LAYER" else fields[1]
                blockages.append((kind, tuple(numbers[-4:])))
    if die is None or not pins:
        raise CheckError(f"{path} has no die area or no pins")
    return die, pins, blockages


def read_lef(path):
    """Macro size, pins as {name: (use, direction, [(layer, box)])} and OBS as {layer: [box]}"""
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M)
    if not macro:
        raise CheckError(f"{path} has no complete MACRO")
    body = macro.group(2)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    if not size:
        raise CheckError(f"{path} gives no SIZE")
    pins = {}
    for name, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", body, re.S | re.M):
        use = re.search(r"USE (\w+) ;", pin_body)
        direction = re.search(r"DIRECTION (\w+) ;", pin_body)
        pins[name] = (use.group(1) if use else "", direction.group(1) if direction else "", rects(pin_body))
    obs = re.search(r"^  OBS\n(.*?)^  END\s*$", body, re.S | re.M)
    layers = {}
    if obs:
        for layer, box in rects(obs.group(1)):
            layers.setdefault(layer, []).append(box)
    return macro.group(1), (float(size.group(1)), float(size.group(2))), pins, layers


def rects(text):
    shapes = []
    layer = None
    for line in text.splitlines():
        fields = line.split()
        if fields[:1] == ["LAYER"]:
            layer = fields[1]
        elif fields[:1] == ["RECT"]:
            shapes.append((layer, tuple(float(value) for value in fields[1:5])))
    return shapes


def covers(boxes, region):
    """True when the union of boxes covers the region box"""
    rx1, ry1, rx2, ry2 = region
    xs = sorted({rx1, rx2} | {x for box in boxes for x in (box[0], box[2]) if rx1 < x < rx2})
    for left, right in zip(xs, xs[1:]):
        middle = (left + right) / 2.0
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= middle <= box[2])
        reach = ry1
        for bottom, top in spans:
            if bottom > reach + 1e-6:
                break
            reach = max(reach, top)
        if reach < ry2 - 1e-6:
            return False
    return True


def overlaps(box, other):
    return box[0] < other[2] - 1e-6 and other[0] < box[2] - 1e-6 and box[1] < other[3] - 1e-6 and other[1] < box[3] - 1e-6


def check_lef(lef_path, die, def_pins, blockages, failures):
    name, size, pins, obs = read_lef(lef_path)
    x1, y1, x2, y2 = die
    print(f"check_views: LEF macro {name}, {size[0]:.3f} x {size[1]:.3f} um, {len(pins)} pins, "
          f"OBS on {' '.join(sorted(obs))}")
    if name != "iue" or abs(size[0] - (x2 - x1)) > 1e-3 or abs(size[1] - (y2 - y1)) > 1e-3:
        failures.append(f"macro {name} of {size} differs from the die {die}")

    # Compare every pin with the layout
    missing = sorted(set(def_pins) - set(pins))
    extra = sorted(set(pins) - set(def_pins))
    if missing or extra:
        failures.append(f"pins missing from the LEF: {missing[:5]}, pins not in the layout: {extra[:5]}")
    moved = 0
    sides = {}
    for pin, (use, direction, shapes) in pins.items():
        if pin not in def_pins:
            continue
        expected = sorted((layer, tuple(round(value, 3) for value in box)) for layer, *box in def_pins[pin][2])
        found = sorted((layer, tuple(round(value, 3) for value in box)) for layer, box in shapes)
        if expected != found:
            moved += 1
            if moved <= 3:
                print(f"check_views: pin {pin} is {found[:2]} in the LEF and {expected[:2]} in the layout")
        if use in ("POWER", "GROUND"):
            continue
        side = None
        for pattern, edge in EDGES:
            if fnmatch.fnmatchcase(pin, pattern):
                side = edge
                break
        if side is None:
            failures.append(f"pin {pin} has no edge in the plan")
            continue
        on_edge = all((box[1] <= y1 + 1e-6) if side == "south" else (box[0] <= x1 + 1e-6) for layer, box in shapes)
        sides.setdefault(side, [0, 0])[0 if on_edge and shapes else 1] += 1
    if moved:
        failures.append(f"{moved} pins differ from the layout")
    for side, (good, bad) in sorted(sides.items()):
        print(f"check_views: {good} signal pins on the {side} edge, {bad} off it")
        if bad:
            failures.append(f"{bad} pins are off the {side} edge")

    # Supply pins on M8 and M9
    for pin, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if pin not in pins:
            failures.append(f"no supply pin {pin}")
            continue
        layers = {layer for layer, box in pins[pin][2]}
        print(f"check_views: {pin} USE {pins[pin][0]}, {len(pins[pin][2])} shapes on {' '.join(sorted(layers))}")
        if pins[pin][0] != use or layers != SUPPLY_LAYERS:
            failures.append(f"{pin} must be USE {use} with shapes on M8 and M9 alone")

    # Keep-out of the layout
    placement = [box for kind, box in blockages if kind == "PLACEMENT"]
    if len(placement) != 1:
        failures.append(f"the layout has {len(placement)} placement blockages, not one keep-out")
        return
    keepout = placement[0]
    corner = abs(keepout[2] - x2) < 1e-3 and abs(keepout[3] - y2) < 1e-3
    width, height = keepout[2] - keepout[0], keepout[3] - keepout[1]
    print(f"check_views: keep-out {keepout[0]:.3f} {keepout[1]:.3f} {keepout[2]:.3f} {keepout[3]:.3f}, "
          f"{width:.1f} x {height:.1f} um{' at the north-east corner' if corner else ''}")
    if not corner or abs(width - KEEPOUT_UM) > 1e-3 or abs(height - KEEPOUT_UM) > 1e-3:
        failures.append("the keep-out is not 40 x 40 um at the north-east corner")
    for layer in OPEN_LAYERS:
        if (layer, keepout) not in blockages:
            failures.append(f"the layout has no {layer} blockage over the keep-out")

    # Obstructions: the whole block, with the keep-out open on M1 to M4
    # The area outside the keep-out is cut into the strips south and west of it for the coverage test.
    rest = [(x1, y1, x2, keepout[1]), (x1, keepout[1], keepout[0], y2)]
    for layer in OPEN_LAYERS + CLOSED_LAYERS:
        boxes = obs.get(layer, [])
        if layer in OPEN_LAYERS:
            covered = all(covers(boxes, region) for region in rest if region[2] > region[0] and region[3] > region[1])
            closed = any(overlaps(box, keepout) for box in boxes)
        else:
            covered = covers(boxes, die)
            closed = False
        verdict = "PASS" if covered and not closed else "FAIL"
        print(f"check_views: OBS {layer}: {len(boxes)} rects, block {'covered' if covered else 'NOT covered'}, "
              f"keep-out {'obstructed' if closed else 'open' if layer in OPEN_LAYERS else 'covered'} {verdict}")
        if verdict == "FAIL":
            failures.append(f"the {layer} obstructions do not follow the keep-out")


def check_liberty(path, corner, def_pins, failures):
    with open(path) as handle:
        text = handle.read()
    header = text[:2000]
    cell = re.search(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)
    volts = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    pins = set(re.findall(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)', text, re.M))
    signal = {name for name, value in def_pins.items() if value[1] == "SIGNAL"}
    setup = len(re.findall(r"timing_type\s*:\s*setup_rising", text))
    hold = len(re.findall(r"timing_type\s*:\s*hold_rising", text))
    delays = len(re.findall(r"timing_type\s*:\s*rising_edge", text))
    caveat = "typical" in header and "estimate" in header
    print(f"check_views: {os.path.basename(path)} cell {cell.group(1) if cell else '?'} at "
          f"{volts.group(1) if volts else '?'} V, {len(pins)} pins, {setup} setup, {hold} hold and {delays} "
          f"clock-to-output arcs, SRAM caveat {'present' if caveat else 'MISSING'}")
    if not cell or cell.group(1) != "iue":
        failures.append(f"{path} has no cell iue")
    if not volts or abs(float(volts.group(1)) - CORNER_VOLTS[corner]) > 1e-3:
        failures.append(f"{path} is not at the {corner.upper()} supply of {CORNER_VOLTS[corner]} V")
    if pins != signal:
        failures.append(f"{path} pins differ from the layout: {sorted(pins ^ signal)[:5]}")
    if setup == 0 or hold == 0 or delays == 0:
        failures.append(f"{path} lacks setup, hold or clock-to-output arcs")
    if not caveat:
        failures.append(f"{path} has no SRAM caveat in its header")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the finished block")
    parser.add_argument("--lef", help="abstract to check in place of the one in the views")
    args = parser.parse_args()
    failures = []

    try:
        # Read the layout
        print(f"check_views: reading {args.def_file}")
        die, def_pins, blockages = read_def(args.def_file)
        print(f"check_views: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {len(def_pins)} pins")

        # Look for every view
        if not args.lef:
            for name in FILES:
                path = os.path.join(args.views, name)
                if not os.path.isfile(path) or os.path.getsize(path) == 0:
                    failures.append(f"missing view {name}")
            print(f"check_views: {len(FILES)} views expected in {args.views}, {len(failures)} missing")

        # Check the abstract and the timing models
        check_lef(args.lef or os.path.join(args.views, "iue.lef"), die, def_pins, blockages, failures)
        if not args.lef:
            for corner in ("ss", "ff"):
                check_liberty(os.path.join(args.views, f"iue_{corner}.lib"), corner, def_pins, failures)
    except (OSError, CheckError) as error:
        failures.append(str(error))

    for failure in failures:
        print(f"check_views: {failure}")
    verdict = "PASS" if not failures else "FAIL"
    print(verdict)
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
