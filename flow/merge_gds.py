# GDS merge
import os
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
macros = ("fakeram_256x128", "fakeram_256x64", "fakeram7_128x64", "fakeram7_256x32")

# Layer map and reader settings of the kit
technology = pya.Technology()
technology.load(platform + "/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [platform + "/lef/asap7_tech_1x_201209.lef"] + \
    [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "R", "SL")] + \
    [platform + "/lef/%s.lef" % name for name in macros]
config.macro_layout_files = [platform + "/gds/asap7sc7p5t_28_%s_220121a.gds" % vt for vt in ("L", "R", "SL")]
config.read_lef_with_def = False

# Read the routed DEF with the cells' layouts
layout = pya.Layout()
print("Reading", def_file)
layout.read(def_file, options)

# The SRAM macros have no layout in the kit, so their cells stay empty and are read as black boxes
for name in macros:
    cell = layout.cell(name)
    if cell is not None:
        cell.clear_shapes()
        print("Empty cell", name)

top = layout.top_cell()
missing = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name not in macros and cell.cell_index() != top.cell_index()]
if missing:
    raise SystemExit("Cells without layout: " + " ".join(sorted(missing)[:20]))

print("Writing", gds_file)
layout.write(gds_file)
