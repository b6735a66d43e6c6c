# ----------------------------------------------------------------------------
# layout_image.py  KLayout picture of a placed DEF
# ----------------------------------------------------------------------------

import csv
import os

import pya

# Inputs come as KLayout -rd variables: def_file, lefs, out, positions
lef_files = lefs.split()
image = out

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.produce_placement_blockages = True
options.lefdef_config.placement_blockage_layer = "PLACEMENT_BLK"

view = pya.LayoutView()
index = view.load_layout(def_file, options, True)
layout = view.cellview(index).layout()
top = view.cellview(index).cell

# ----------------------------------------------------------------------------
# Lane registers
# ----------------------------------------------------------------------------

# Scripted slice positions are drawn on layers of their own, one per lane.
lane_layers = {}
if os.path.isfile(positions):
    dbu = layout.dbu
    with open(positions, newline="") as handle:
        for entry in csv.DictReader(handle):
            lane = int(entry["instance"].split("g_lane[")[1].split("]")[0])
            if lane not in lane_layers:
                lane_layers[lane] = layout.layer(pya.LayerInfo(900 + lane, 0, f"LANE{lane}"))
            x = float(entry["x_um"]) / dbu
            y = float(entry["y_um"]) / dbu
            top.shapes(lane_layers[lane]).insert(pya.Box(x, y, x + 1.35 / dbu, y + 0.27 / dbu))

# ----------------------------------------------------------------------------
# Layers shown
# ----------------------------------------------------------------------------

view.clear_layers()
sources = {}
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    sources[info.name or f"{info.layer}/{info.datatype}"] = f"{info.layer}/{info.datatype}"


def show(name, fill, frame, dither):
    if name not in sources:
        return
    node = pya.LayerPropertiesNode()
    node.source = sources[name]
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = 1
    view.insert_layer(view.end_layers(), node)


show("OUTLINE", 0x34405a, 0x5a6a88, 0)
show("PLACEMENT_BLK", 0xd03030, 0xff4040, 5)
show("M4.BLK", 0xd03030, 0xff8080, 1)
show("M7.PIN", 0x806020, 0xa08040, 9)
show("M4.PIN", 0x40e040, 0x40e040, 0)
show("M5.PIN", 0x40e040, 0x40e040, 0)
for lane, color in zip(sorted(lane_layers), (0xffd000, 0xff7000, 0x00e0ff, 0xff40ff, 0x80ff00, 0xffffff, 0x4080ff, 0xff0080)):
    show(f"LANE{lane}", color, color, 0)

view.set_config("background-color", "#101010")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image, 1600, 1000)
