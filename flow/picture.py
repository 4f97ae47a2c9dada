import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")

# LEF AND DEF
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_[LS]*_1x_220121a.lef"))
) + [os.path.join(lef_dir, name + ".lef") for name in ("fakeram7_64x256", "fakeram_256x128", "fakeram7_256x32")]
lefdef.produce_placement_blockages = True
lefdef.placement_blockage_layer = "PLACEMENT_BLK"
lefdef.produce_via_geometry = False
sizes = {}
for lef in lefdef.lef_files:
    master = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"] and master:
            sizes[master] = (float(words[1]), float(words[3]))
            master = None
source = db.Layout()
source.read(def_file, options)
top = source.top_cell()

# FLAT PICTURE
# Instances become plain boxes on three layers, so that no cell frame or name is drawn.
picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("layout")
layers = {name: picture.layer(index, 0) for index, name in enumerate(
    ["cells", "taps", "macros", "keepout", "M5", "M6", "M8", "M9", "die"])}
for inst in top.each_inst():
    name = inst.cell.name
    if name not in sizes:
        continue
    kind = "macros" if name.startswith("fakeram") else "taps" if name.startswith("TAPCELL") else "cells"
    width, height = sizes[name]
    box = db.Box(0, 0, round(width / source.dbu), round(height / source.dbu))
    canvas.shapes(layers[kind]).insert(box.transformed(inst.trans))
for info in source.layer_infos():
    layer_name, _, purpose = info.name.partition(".")
    index = source.find_layer(info)
    if layer_name in ("M5", "M6", "M8", "M9") and purpose in ("", "SPNET"):
        canvas.shapes(layers[layer_name]).insert(top.shapes(index))
    if info.name == "PLACEMENT_BLK":
        canvas.shapes(layers["keepout"]).insert(top.shapes(index))
canvas.shapes(layers["die"]).insert(db.Box(top.bbox()))

# VIEW
colours = {"die": 0xffffff, "taps": 0xc0c0c0, "cells": 0x4060a0, "macros": 0x707070, "M5": 0x60a0e0, "M6": 0xe0a060,
           "M8": 0x40b060, "M9": 0xa060c0, "keepout": 0xe00000}
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
for name in ("die", "taps", "M5", "M6", "cells", "macros", "M8", "M9", "keepout"):
    props = lay.LayerPropertiesNode()
    props.source = f"{list(layers).index(name)}/0"
    props.fill_color = colours[name]
    props.frame_color = colours[name]
    props.dither_pattern = 0 if name in ("cells", "macros", "taps") else 1
    props.transparent = name in ("M8", "M9")
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 900, 620)
print(f"picture: {png_file}")
