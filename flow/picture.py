# Layout picture
import os
import re
import struct
import zlib

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
lef_files = [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "R", "SL")] + \
    [platform + "/lef/%s.lef" % name for name in ("fakeram_256x128", "fakeram_256x64", "fakeram7_128x64", "fakeram7_256x32")]
width = int(picture_width)

# Read the master sizes
sizes = {}
for path in lef_files:
    with open(path) as handle:
        text = handle.read()
    for name, x, y in re.findall(r"^MACRO (\S+)\n.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.S | re.M):
        sizes[name] = (float(x), float(y))

# Read the die, the instances, the pins, the keep-out and the nets of an ECO from the DEF
# Spare cells are drawn on their own, and those on a net named eco_* are the ones that an ECO took.
print("Reading", def_file)
die = None
cells = []
macros = []
spares = {}
used = set()
net_name = None
pins = []
straps = {"VDD": [], "VSS": []}
keepout = None
units = 1000.0
section = None
pin_name = None
shapes = []
with open(def_file) as handle:
    for line in handle:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "UNITS":
            units = float(fields[3])
        elif fields[0] == "DIEAREA":
            die = [float(value) / units for value in re.findall(r"-?\d+", line)][:4]
        elif fields[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
            section = fields[0]
        elif fields[0] == "END" and fields[1:2] == [section]:
            section = None
            if fields[1] == "NETS":
                break
        elif section == "COMPONENTS" and fields[0] == "-":
            master = fields[2]
            if master.startswith(("FILLER", "DECAP", "TAPCELL")):
                continue
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if not place or master not in sizes:
                raise SystemExit("Cannot place %s (%s)" % (fields[1], master))
            x, y = float(place.group(1)) / units, float(place.group(2)) / units
            w, h = sizes[master]
            if place.group(3) in ("E", "W", "FE", "FW"):
                w, h = h, w
            if fields[1].startswith("spare_"):
                spares[fields[1]] = (x, y, x + w, y + h)
            else:
                (macros if master.startswith("fakeram") else cells).append((x, y, x + w, y + h))
        elif section == "PINS":
            if fields[0] == "-":
                pin_name = fields[1]
                shapes = []
            elif "+ LAYER" in line:
                shapes.append([float(value) / units for value in re.findall(r"-?\d+", line[line.index("("):])])
            elif "+ PLACED" in line or "+ FIXED" in line:
                x, y = [float(value) / units for value in re.findall(r"-?\d+", line)[:2]]
                for x1, y1, x2, y2 in shapes:
                    box = (x + x1, y + y1, x + x2, y + y2)
                    if pin_name in straps:
                        straps[pin_name].append(box)
                    else:
                        pins.append(box)
        elif section == "BLOCKAGES" and "PLACEMENT" in fields:
            keepout = [float(value) / units for value in re.findall(r"-?\d+", line)][-4:]
        elif section == "NETS":
            if fields[0] == "-":
                net_name = fields[1]
            elif fields[0] == "+":
                net_name = None
            if net_name is not None and net_name.startswith("eco_"):
                used.update(re.findall(r"\( (spare_\S+) \S+ \)", line))
if die is None or not macros or not cells or keepout is None:
    raise SystemExit("The DEF lacks a die, macros, cells or the keep-out")
print("Read %d cells, %d macros, %d pins, %d mesh straps, %d spare cells of which %d used" % (
    len(cells), len(macros), len(pins), len(straps["VDD"]) + len(straps["VSS"]), len(spares), len(used)))


# Mark each spare cell with a square 2 um wide, since a cell is too small to be seen at this scale
def markers(names):
    boxes = []
    for name in names:
        x1, y1, x2, y2 = spares[name]
        boxes.append(((x1 + x2) / 2 - 1.0, (y1 + y2) / 2 - 1.0, (x1 + x2) / 2 + 1.0, (y1 + y2) / 2 + 1.0))
    return boxes

# Draw each mesh strap as a line 0.5 um wide along its middle
# Drawn at their 1.6 um width, the straps hide the cells under them.
def centre_lines(boxes):
    lines = []
    for x1, y1, x2, y2 in boxes:
        if x2 - x1 < y2 - y1:
            middle = (x1 + x2) / 2.0
            lines.append((middle - 0.25, y1, middle + 0.25, y2))
        else:
            middle = (y1 + y2) / 2.0
            lines.append((x1, middle - 0.25, x2, middle + 0.25))
    return lines


# One drawing layer for each group, with its colour and fill
# Signal pins are 0.024 um wide, so each is drawn as a 1.6 um square to be seen at this scale.
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("iue")
groups = [
    ("Standard cells", 0x2e9e5b, 0x1f7a44, 0, cells),
    ("SRAM macros", 0x4a7fc1, 0x1d3f70, 0, macros),
    ("VDD mesh", 0xe08e0b, 0xe08e0b, 0, centre_lines(straps["VDD"])),
    ("VSS mesh", 0x8e44ad, 0x8e44ad, 0, centre_lines(straps["VSS"])),
    ("Keep-out", 0xd62728, 0xd62728, 5, [keepout]),
    ("Spare cells", 0xf1c40f, 0x9a7d0a, 0, markers(sorted(set(spares) - used))),
    ("Used spares", 0xff1493, 0x8b0a50, 0, markers(sorted(used))),
    ("Pins", 0x111111, 0x111111, 0, [((x1 + x2) / 2 - 0.8, (y1 + y2) / 2 - 0.8, (x1 + x2) / 2 + 0.8, (y1 + y2) / 2 + 0.8)
                                           for x1, y1, x2, y2 in pins]),
]
outline = layout.layer(100, 0)
top.shapes(outline).insert(pya.DBox(*die))

# Put a legend under the die
die_width = die[2] - die[0]
legend_y = die[1] - 14.0
# Each entry is as wide as its label (about 2.5 um a letter at this text size), and the space left over is
# shared out between the entries
entry_widths = [8.5 + 2.5 * len(group[0]) for group in groups]
gap = max(2.0, (die_width - sum(entry_widths)) / len(groups))
labels = layout.layer(101, 0)
x = die[0]
for index, (label, fill, frame, pattern, boxes) in enumerate(groups):
    layer = layout.layer(index + 1, 0)
    for box in boxes:
        top.shapes(layer).insert(pya.DBox(*box))
    if index > 0:
        x += entry_widths[index - 1] + gap
    top.shapes(layer).insert(pya.DBox(x, legend_y, x + 6.0, legend_y + 6.0))
    text = pya.TextGenerator.default_generator().text(label, layout.dbu, 4.0)
    top.shapes(labels).insert(text.moved(int(round((x + 8.5) / layout.dbu)), int(round((legend_y + 0.5) / layout.dbu))))

# Draw and save
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for index, (label, fill, frame, pattern, boxes) in enumerate(groups):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % (index + 1)
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = 2 if pattern == 5 else 0
    view.insert_layer(view.end_layers(), properties)
for source, colour, pattern in (("100/0", 0x444444, 1), ("101/0", 0x111111, 0)):
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
area = pya.DBox(die[0] - 3.0, legend_y - 4.0, die[2] + 3.0, die[3] + 3.0)
height = int(round(width * area.height() / area.width()))
view.zoom_box(area)
view.save_image_with_options(picture_png, width, height, 0, 0, 0, area, False)

# Mark the file as generated
# The note goes into a tEXt chunk right after the PNG header.
with open(picture_png, "rb") as handle:
    data = handle.read()
text = b"Comment\0Generated by make layout-png (flow/picture.py) from " + os.path.basename(def_file).encode()
chunk = struct.pack(">I", len(text)) + b"tEXt" + text + struct.pack(">I", zlib.crc32(b"tEXt" + text) & 0xFFFFFFFF)
with open(picture_png, "wb") as handle:
    handle.write(data[:33] + chunk + data[33:])
print("Wrote %s, %d x %d px, %d bytes" % (picture_png, width, height, os.path.getsize(picture_png)))
