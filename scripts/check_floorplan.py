#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import os
import re
import sys

KEEPOUT_UM = 40.0
UTILIZATION = 62.0
ASPECT = 1.6
OUTLINE_UM = (307.962, 192.240)
SCAN_CHAINS = 16
TOP_SIGNAL_LAYER = 7
MACRO_GRID = (0.432, 2.16)
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
ORIENT_NAMES = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}

results = []


def report(name, passed, detail):
    print("%s %s: %s" % ("PASS" if passed else "FAIL", name, detail))
    results.append(passed)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(text, section):
    """The ';'-terminated statements of one DEF section."""
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in match.group(1).split(";") if part.strip()]


class Def:
    def __init__(self, path, sizes):
        print("Reading", path)
        self.sizes = sizes
        with open(path) as handle:
            text = handle.read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = [float(v) / self.units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = box
        rows = [[float(v) / self.units for v in m] for m in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) ", text, re.M)]
        self.row_box = (min(r[0] for r in rows), min(r[1] for r in rows)) if rows else None
        self.rows = re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
        self.components = {}
        for item in statements(text, "COMPONENTS"):
            match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", item, re.S)
            if match:
                name, master, x, y, orient = match.groups()
                width, height = sizes.get(master, (0.0, 0.0))
                if orient in ("W", "E", "FW", "FE"):
                    width, height = height, width
                x, y = float(x) / self.units, float(y) / self.units
                self.components[name] = (master, (x, y, x + width, y + height), orient)
            else:
                self.components[item.split()[1]] = (item.split()[2], None, None)
        self.pins = {}
        for item in statements(text, "PINS"):
            name = item.split()[1]
            if re.search(r"\+ USE (POWER|GROUND)", item):
                continue
            match = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", item)
            layer = re.search(r"\+ LAYER (\S+)", item)
            self.pins[name] = ((float(match.group(1)) / self.units, float(match.group(2)) / self.units) if match else None,
                               layer.group(1) if layer else None)
        self.nets = {}
        self.routes = []
        for item in statements(text, "NETS"):
            name = item.split()[1]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
            self.routes += [(name, segment) for segment in re.findall(r"(?:ROUTED|NEW) (M\d+|Pad) ([^N+]*)", item)]
        self.special = [segment for item in statements(text, "SPECIALNETS")
                        for segment in re.findall(r"(?:ROUTED|NEW) (M\d+) \S+ (?:\+ SHAPE \S+ )?([^N+]*)", item)]

    def core_area(self):
        width = max(float(r[0]) + int(r[2]) * int(r[3]) for r in self.rows) - min(float(r[0]) for r in self.rows)
        ys = sorted(float(r[1]) for r in self.rows)
        height = ys[-1] - ys[0] + (ys[1] - ys[0])
        return width * height / self.units / self.units


def overlaps(box, area):
    return box[0] < area[2] and box[2] > area[0] and box[1] < area[3] and box[3] > area[1]


def segment_boxes(text, units):
    points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", text)
    last = None
    for x, y in points:
        if last is None:
            x, y = float(x), float(y)
        else:
            x = last[0] if x == "*" else float(x)
            y = last[1] if y == "*" else float(y)
        if last is not None:
            yield (min(last[0], x) / units, min(last[1], y) / units, max(last[0], x) / units, max(last[1], y) / units)
        last = (x, y)


def check_floorplan(design):
    cells = sum(design.sizes.get(master, (0.0, 0.0))[0] * design.sizes.get(master, (0.0, 0.0))[1]
                for master, _, _ in design.components.values() if not PHYSICAL_CELLS.match(master))
    utilization = 100.0 * cells / design.core_area()
    report("utilization", UTILIZATION - 1.0 <= utilization < 100.0, "%.2f%% of the core at the floorplan (at least %.0f - 1 in the frozen outline)" % (utilization, UTILIZATION))
    width, height = design.die[2] - design.die[0], design.die[3] - design.die[1]
    frozen = abs(width - OUTLINE_UM[0]) < 0.0005 and abs(height - OUTLINE_UM[1]) < 0.0005
    report("outline", frozen, "%.3f x %.3f um, %.0f um2 (frozen %.3f x %.3f um)" % (width, height, width * height, OUTLINE_UM[0], OUTLINE_UM[1]))
    report("aspect", abs(width / height / ASPECT - 1.0) <= 0.02, "%.3f x %.3f um, %.4f:1 (%.1f:1 +- 2%%)" % (width, height, width / height, ASPECT))


def keepout_box(design):
    return (design.die[2] - KEEPOUT_UM, design.die[3] - KEEPOUT_UM, design.die[2], design.die[3])


def check_keepout(design, label):
    area = keepout_box(design)
    inside = [name for name, (master, box, _) in design.components.items() if box and overlaps(box, area)]
    report("keepout cells " + label, not inside, "%d instances in the north-east %g um square%s" % (len(inside), KEEPOUT_UM, (": " + " ".join(inside[:5])) if inside else ""))
    wires = []
    for net, (layer, text) in design.routes:
        if layer in ("M1", "M2", "M3", "M4"):
            if any(overlaps(box, area) for box in segment_boxes(text, design.units)):
                wires.append(net)
    for layer, text in design.special:
        if layer in ("M1", "M2", "M3", "M4") and any(overlaps(box, area) for box in segment_boxes(text, design.units)):
            wires.append("supply on " + layer)
    report("keepout wires " + label, not wires, "%d wires on M1 to M4 in the keep-out%s" % (len(wires), (": " + " ".join(sorted(set(wires))[:5])) if wires else ""))


def check_pins(design):
    width = design.die[2]
    middle = width / 2.0
    wrong = []
    for name, (place, layer) in design.pins.items():
        if place is None:
            wrong.append(name + " unplaced")
            continue
        x, y = place
        south = y <= design.die[1] + 0.5
        west = x <= design.die[0] + 0.5
        if name.startswith("m_axis_"):
            good = south and x < middle
        elif name.startswith("s_axis_"):
            good = south and x > middle
        elif name in ("clk", "rst_n"):
            good = south and abs(x - middle) <= 0.05 * width
        else:
            good = west
        if not good:
            wrong.append("%s at (%.2f, %.2f)" % (name, x, y))
    report("pin sides", not wrong and len(design.pins) == 412, "%d pins, %d on the wrong side%s" % (len(design.pins), len(wrong), (": " + ", ".join(wrong[:5])) if wrong else ""))


def check_macros(design):
    macros = {name: (master, box, orient) for name, (master, box, orient) in design.components.items() if master.startswith("fakeram")}
    wrong = []
    top = max(box[3] for _, box, _ in macros.values())
    for name, (master, box, orient) in macros.items():
        bank = re.search(r"hbank\\?\[(\d+)", name)
        if bank and int(bank.group(1)) < 10:
            index = int(bank.group(1))
            want = "FN" if index % 2 == 0 else "N"
            if abs(box[3] - top) > 2.2:
                wrong.append("%s not in the north row" % name)
        elif master == "fakeram7_128x64":
            want = "FN"
        else:
            want = "N"
        if orient != want:
            wrong.append("%s is %s, not %s" % (name, ORIENT_NAMES.get(orient, orient), ORIENT_NAMES[want]))
    report("macro orientation", not wrong and len(macros) == 19, "%d macros%s" % (len(macros), (": " + "; ".join(wrong[:5])) if wrong else ""))


def check_macro_places(design):
    macros = sorted((name, box) for name, (master, box, _) in design.components.items() if master.startswith("fakeram"))
    row_height = 0.27
    core = (min(float(r[0]) for r in design.rows) / design.units, min(float(r[1]) for r in design.rows) / design.units,
            max(float(r[0]) + int(r[2]) * int(r[3]) for r in design.rows) / design.units,
            max(float(r[1]) for r in design.rows) / design.units + row_height)
    wrong = []
    for index, (name, box) in enumerate(macros):
        if box is None:
            wrong.append("%s unplaced" % name)
            continue
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            wrong.append("%s outside the core" % name)
        off_grid = [value for value, grid in ((box[0], MACRO_GRID[0]), (box[1], MACRO_GRID[1]))
                    if abs(value / grid - round(value / grid)) > 1e-6]
        if off_grid:
            wrong.append("%s off the %g x %g um grid" % (name, MACRO_GRID[0], MACRO_GRID[1]))
        for other, other_box in macros[index + 1:]:
            if other_box and overlaps(box, other_box):
                wrong.append("%s overlaps %s" % (name, other))
    report("macro places", not wrong and len(macros) == 19, "%d macros inside the core, on the grid, apart%s" % (len(macros), (": " + "; ".join(wrong[:5])) if wrong else ""))


def check_layers(design):
    high = sorted({layer for _, (layer, _) in design.routes if layer == "Pad" or int(layer[1:]) > TOP_SIGNAL_LAYER})
    report("signal layers", not high, "signal wires on %s" % (", ".join(high) if high else "M1 to M%d only" % TOP_SIGNAL_LAYER))


def check_chains(design):
    by_pin = {}
    for net, pins in design.nets.items():
        for instance, pin in pins:
            by_pin[(instance, pin)] = net
    def next_stop(net, chain):
        """The SI pin or scan_out port that a net reaches through buffers and inverters."""
        frontier, seen = [net], set()
        while frontier:
            net = frontier.pop(0)
            if net in seen or net is None:
                continue
            seen.add(net)
            pins = design.nets.get(net, [])
            if ("PIN", "scan_out[%d]" % chain) in pins:
                return "end", None
            for instance, pin in pins:
                if pin == "SI":
                    return "flop", instance
            for instance, pin in pins:
                if pin == "A" and instance in design.components and re.match(r"(CK)?(BUF|INV)|HB", design.components[instance][0]):
                    frontier.append(by_pin.get((instance, "Y")))
        return "lost", None

    lengths = []
    for chain in range(SCAN_CHAINS):
        net = by_pin.get(("PIN", "scan_in[%d]" % chain))
        length, visited = 0, set()
        while True:
            kind, instance = next_stop(net, chain)
            if kind != "flop" or instance in visited:
                break
            visited.add(instance)
            length += 1
            net = by_pin.get((instance, "QN"))
        lengths.append(length if kind == "end" else -1)
    good = all(length > 0 for length in lengths)
    report("scan chains", good, "%d chains, lengths %s" % (sum(length > 0 for length in lengths), " ".join(str(length) for length in lengths)))


def check_settings(root):
    with open(os.path.join(root, "flow/floorplan.tcl")) as handle:
        text = handle.read()
    width = re.search(r"set die_width (\S+)", text)
    height = re.search(r"set die_height (\S+)", text)
    outline = (float(width.group(1)), float(height.group(1))) if width and height else None
    report("setting outline", outline == OUTLINE_UM, "floorplan.tcl sets the die to %s" % ("%g x %g um" % outline if outline else "no fixed figures"))
    with open(os.path.join(root, "flow/setup.tcl")) as handle:
        layers = re.findall(r"set_routing_layers -signal M(\d)-M(\d)", handle.read())
    report("setting layers", bool(layers) and all(int(high) <= TOP_SIGNAL_LAYER for _, high in layers), "signal layers up to M%s" % ",".join(high for _, high in layers))
    with open(os.path.join(root, "flow/scan.tcl")) as handle:
        plan = re.search(r"foreach \{domain first count\} \{([^}]*)\}", handle.read())
    counts = [int(word) for word in plan.group(1).split()[2::3]] if plan else []
    report("setting chains", sum(counts) == SCAN_CHAINS, "scan.tcl stitches %d chains" % sum(counts))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--routed")
    parser.add_argument("--root", default=".")
    arguments = parser.parse_args()
    platform = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7/lef/"
    lefs = [platform + "asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "R", "SL")]
    lefs += [platform + name + ".lef" for name in ("fakeram_256x128", "fakeram_256x64", "fakeram7_128x64", "fakeram7_256x32")]
    sizes = read_lef_sizes(lefs)
    for path in (arguments.floorplan, arguments.placed, arguments.routed):
        if path and not os.path.exists(path):
            report("input", False, path + " is missing")
            print("0 passed, 1 failed")
            return 1
    check_settings(arguments.root)
    floorplan = Def(arguments.floorplan, sizes)
    check_floorplan(floorplan)
    placed = Def(arguments.placed, sizes)
    check_keepout(placed, "placed")
    check_pins(placed)
    check_macros(placed)
    check_macro_places(placed)
    check_chains(placed)
    if arguments.routed:
        routed = Def(arguments.routed, sizes)
        check_keepout(routed, "routed")
        check_layers(routed)
    print("%d passed, %d failed" % (results.count(True), results.count(False)))
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
