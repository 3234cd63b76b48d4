# Layout picture
import os
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
lefs = [platform + "/lef/asap7_tech_1x_201209.lef"]
lefs += [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "R", "SL")]
lefs += [platform + "/lef/%s.lef" % name for name in ("fakeram_256x128", "fakeram_256x64", "fakeram7_128x64", "fakeram7_256x32")]

# Read the DEF with the cell and macro abstracts
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = True
view = pya.LayoutView()
view.load_layout(os.environ["PICTURE_DEF"], options, True)
view.max_hier_levels = 1
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.set_config("cell-box-visible", "false")

# Show outlines, macros and the top power layers
for layer in view.each_layer():
    name = layer.source
    layer.visible = any(key in name for key in ("OUTLINE", "M4.PIN", "BLK", "BLOCKAGE"))
    if "OUTLINE" in name:
        layer.dither_pattern = 1
        layer.frame_color = 0xb0b0b0
    elif layer.visible:
        layer.dither_pattern = 0
        layer.fill_color = 0xd04040
        layer.frame_color = 0xd04040
view.zoom_fit()
print("Writing", os.environ["PICTURE_PNG"])
view.save_image(os.environ["PICTURE_PNG"], int(os.environ.get("PICTURE_WIDTH", "1200")), int(os.environ.get("PICTURE_HEIGHT", "760")))
