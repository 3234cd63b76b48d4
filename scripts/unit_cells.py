#!/usr/bin/env python3
# Cells of each unit in a flat netlist

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "rd_out"}
MACROS = re.compile(r"^fakeram")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+(?:\s*\[\d+\])?)\s*\)")
NET = re.compile(r"\\\S+\s|[^{},\s]+")

# Units by the name of a named instance, first match wins
UNITS = [
    ("lane 0", r"^u_engine\.g_lane\[0\]\."),
    ("lane 1", r"^u_engine\.g_lane\[1\]\."),
    ("lane 2", r"^u_engine\.g_lane\[2\]\."),
    ("lane 3", r"^u_engine\.g_lane\[3\]\."),
    ("lanes 4 and up", r"^u_engine\.g_lane\[\d+\]\."),
    ("crossbar and reciprocal unit", r"^u_engine\.u_(xbar|rcp)"),
    ("sequencer", r"^u_engine\.u_seq\."),
    ("streamer and its table", r"^u_engine\.u_streamer\."),
    ("observation front end", r"^u_engine\.u_frontend\."),
    ("engine, other", r"^u_engine\."),
    ("SRAM wrappers", r"^u_(hbank|bearing|track|pose|gradient)"),
    ("input stream", r"^u_stream_in"),
    ("output stream", r"^u_stream_out"),
    ("control registers and run control", r"^u_(csr|run_control)"),
    ("reset trees", r"^u_(core|lite)_reset"),
]
ROM_SINK = re.compile(r"^u_engine\.u_seq\.(ir|ir_\w+|fetched\w*|skip\w*)(\[|\$)")


def unit_of(name):
    for unit, pattern in UNITS:
        if re.search(pattern, name):
            return unit
    return "top, other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="iue")
    arguments = parser.parse_args()

    print("Reading", arguments.netlist)
    with open(arguments.netlist) as handle:
        text = handle.read()
    module = re.search(r"^module %s\b.*?^endmodule" % arguments.top, text, re.S | re.M)
    if not module:
        print("FAIL: module %s not found" % arguments.top)
        return 1

    # Read the cells and their nets
    cells = {}
    driver = {}
    loads = collections.defaultdict(list)
    for match in INSTANCE.finditer(module.group(0)):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        name = name.lstrip("\\").strip()
        pins = [(pin, net.strip()) for pin, nets in PIN.findall(body) for net in NET.findall(nets)]
        if not pins:
            continue
        cells[name] = master
        for pin, net in pins:
            if pin in OUTPUT_PINS:
                driver[net] = name
            else:
                loads[net].append(name)
    if not cells:
        print("FAIL: no cells read")
        return 1
    print("Read %d cells" % len(cells))

    # Fan-out cells of each cell
    sinks = collections.defaultdict(set)
    for net, names in loads.items():
        source = driver.get(net)
        if source:
            sinks[source].update(names)

    # Give named cells their unit, then each unnamed cell the unit of the nearest named cell it feeds
    named = {name for name in cells if not re.match(r"^_\d+_$", name) and not re.match(r"^(rebuffer|hold|split|clone|wire|max_length)\d+", name)}
    unit = {name: unit_of(name) for name in named}
    origin = {name: name for name in named}
    fanins = collections.defaultdict(set)
    for source, names in sinks.items():
        for name in names:
            fanins[name].add(source)
    frontier = sorted(named)
    while frontier:
        following = []
        for name in frontier:
            for source in sorted(fanins[name]):
                if source not in unit:
                    unit[source] = unit[name]
                    origin[source] = origin[name]
                    following.append(source)
        frontier = following
    unassigned = [name for name in cells if name not in unit]
    for name in unassigned:
        unit[name] = "drives ports only"

    # Count the logic in front of the SRAM wrappers' registers with the crossbar
    # The wrappers hold registers alone, so what feeds them is the crossbar's store and address select.
    for name in cells:
        if name not in named and unit[name] == "SRAM wrappers" and not MACROS.match(cells[origin[name]]):
            unit[name] = "crossbar and reciprocal unit"

    # Split off the cells that feed only the instruction register
    rom = set()
    for name in cells:
        if name in named or unit[name] != "sequencer":
            continue
        reached, stack, only_rom = set(), [name], True
        while stack and only_rom:
            current = stack.pop()
            for sink in sinks.get(current, ()):
                if sink in reached:
                    continue
                reached.add(sink)
                if sink in named:
                    only_rom = bool(ROM_SINK.search(sink))
                    if not only_rom:
                        break
                else:
                    stack.append(sink)
        if only_rom and reached:
            rom.add(name)
    for name in rom:
        unit[name] = "microprogram ROM and skip table"

    # Count cells and registers
    counts = collections.Counter()
    registers = collections.Counter()
    macros = collections.Counter()
    for name, master in cells.items():
        if MACROS.match(master):
            macros[unit[name]] += 1
            continue
        counts[unit[name]] += 1
        if re.match(r"^(S?DFF|DHL|DLL|SDF)", master):
            registers[unit[name]] += 1
    total = sum(counts.values())
    print("%-38s %8s %9s" % ("Unit", "Cells", "Registers"))
    for name, count in sorted(counts.items(), key=lambda item: -item[1]):
        print("%-38s %8d %9d" % (name, count, registers[name]))
    print("%-38s %8d %9d" % ("total standard cells", total, sum(registers.values())))
    print("%d macros" % sum(macros.values()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
