# LEF and GDS views read back in KLayout
import os
import re
import sys

import pya

NAME = "read_views_klayout"
MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeram7_128x64", "fakeram7_256x32")
PIN_LAYERS = ("M4", "M5", "M8", "M9")

# Layers that may lie over the keep-out, because M1 to M4 are the SoC's there
OPEN_ABOVE = ("M5", "M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8", "V9")

failures = []


def fail(message):
    print(f"{NAME}: {message}")
    failures.append(message)


def kit_layers(path):
    """GDS layer names of the kit's LEF and DEF map, such as {(19, 0): 'M1'}"""
    with open(path) as handle:
        text = handle.read()
    return {(int(layer), int(datatype)): name
            for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text)}


def main():
    platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
    technology = pya.Technology()
    technology.load(platform + "/KLayout/asap7.lyt")

    # Read the abstract with its obstructions
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [platform + "/lef/asap7_tech_1x_201209.lef"]
    config.read_lef_with_def = False
    config.produce_obstructions = True
    options.lefdef_config = config
    abstract = pya.Layout()
    print(f"{NAME}: reading {views}/iue.lef")
    abstract.read(views + "/iue.lef", options)
    lef_cell = abstract.cell("iue")
    if lef_cell is None:
        fail("the LEF has no macro iue")
        return
    lef_box = lef_cell.bbox()
    print(f"{NAME}: LEF iue {lef_box.to_dtype(abstract.dbu)}")

    # Read the layout
    layout = pya.Layout()
    print(f"{NAME}: reading {views}/iue.gds")
    layout.read(views + "/iue.gds")
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != "iue":
        fail(f"the GDS has top cells {[cell.name for cell in tops]}, not iue alone")
        return
    top = tops[0]
    scale = abstract.dbu / layout.dbu
    gds_box = top.bbox()
    print(f"{NAME}: GDS iue {gds_box.to_dtype(layout.dbu)}, {layout.cells()} cells")
    if gds_box.to_dtype(layout.dbu) != lef_box.to_dtype(abstract.dbu):
        fail("the GDS outline differs from the LEF size")

    # List the cells without layout
    # The kit ships no layout of its SRAM macros, so their cells are empty in the GDS.
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index())
    print(f"{NAME}: cells without layout: {' '.join(empty) if empty else 'none'}")
    unexpected = [name for name in empty if name not in MACROS]
    if unexpected:
        fail(f"cells without layout that are no SRAM macro: {' '.join(unexpected)}")

    # Compare the pin shapes and labels
    def layer_index(target, name, datatype_name):
        for index in target.layer_indexes():
            info = target.get_info(index)
            if info.name == f"{name}.{datatype_name}":
                return info
        return None

    for name in PIN_LAYERS:
        for kind in ("PIN", "LABEL"):
            info = layer_index(abstract, name, kind)
            if info is None:
                fail(f"the LEF gives no {name} {kind.lower()} shapes")
                continue
            lef_items = set()
            for shape in lef_cell.shapes(abstract.layer(info)).each():
                if shape.is_text():
                    lef_items.add((shape.text_string, shape.text_pos.x, shape.text_pos.y))
                else:
                    lef_items.add(str(shape.bbox().to_dtype(abstract.dbu)))
            gds_items = set()
            gds_layer = layout.find_layer(info.layer, info.datatype)
            if gds_layer is not None:
                for shape in top.shapes(gds_layer).each():
                    if shape.is_text():
                        gds_items.add((shape.text_string, round(shape.text_pos.x / scale), round(shape.text_pos.y / scale)))
                    else:
                        gds_items.add(str(shape.bbox().to_dtype(layout.dbu)))
            verdict = "same" if lef_items == gds_items else "DIFFERENT"
            print(f"{NAME}: {name} {kind.lower()}s {len(lef_items)} in the LEF, {len(gds_items)} in the GDS, {verdict}")
            if lef_items != gds_items:
                fail(f"{name} {kind.lower()}s differ between LEF and GDS")

    # Find the keep-out from the abstract
    obstructed = pya.Region()
    info = layer_index(abstract, "M1", "OBS")
    if info is None:
        fail("the LEF has no M1 obstruction")
        return
    obstructed.insert(lef_cell.shapes(abstract.layer(info)))
    keepout = (pya.Region(lef_box) - obstructed).merged()
    if keepout.count() != 1:
        fail(f"the LEF leaves {keepout.count()} regions open on M1, not one keep-out")
        return
    keepout_box = keepout.bbox()
    print(f"{NAME}: keep-out {keepout_box.to_dtype(abstract.dbu)} from the LEF")

    # Count the GDS shapes in the keep-out by layer
    search = pya.Box(keepout_box.left * scale, keepout_box.bottom * scale,
                     keepout_box.right * scale, keepout_box.top * scale).enlarged(-1, -1)
    keepout_gds = search.enlarged(1, 1)
    names = kit_layers(platform + "/KLayout/asap7.lyt")
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        iterator = top.begin_shapes_rec_overlapping(index, search)
        count = 0
        markers = 0
        while not iterator.at_end():
            count += 1
            box = iterator.shape().bbox().transformed(iterator.trans())
            if box in (gds_box, keepout_gds):
                markers += 1
            iterator.next()
        if count == 0:
            continue
        metal = names.get((info.layer, info.datatype), "").split(".")[0]

        # The outline and the placement blockage of the DEF are markers, not drawn shapes
        allowed = metal in OPEN_ABOVE or markers == count
        kind = metal if metal else ("marker" if markers == count else "unmapped")
        print(f"{NAME}: keep-out holds {count} shapes on {info.layer}/{info.datatype} {kind} "
              f"{'(allowed)' if allowed else '(NOT ALLOWED)'}")
        if not allowed:
            fail(f"the GDS has shapes on {info.layer}/{info.datatype} in the keep-out")


views = globals().get("views") or os.environ.get("VIEWS_DIR")
main()
print("PASS" if not failures else "FAIL")
sys.exit(1 if failures else 0)
