import glob
import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7")
macros = ("fakeram7_64x256", "fakeram_256x128", "fakeram7_256x32")

# LEF AND DEF
# The technology's layer map comes from the platform's .lyt, but its LEF paths count from the DEF's
# folder, so the LEFs are named here in full.
tech = db.Technology()
tech.load(os.path.join(platform, "KLayout/asap7.lyt"))
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = (
    [os.path.join(platform, "lef/asap7_tech_1x_201209.lef")]
    + sorted(glob.glob(os.path.join(platform, "lef/asap7sc7p5t_28_[LS]*_1x_220121a.lef")))
    + [os.path.join(platform, "lef", name + ".lef") for name in macros]
)
lefdef.macro_resolution_mode = 1
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"merge: {def_file}, top cell {top.name}, {top.child_instances()} instances")

# CELL LAYOUTS
# Standard cells take the kit's GDS. The SRAMs have no layout in the kit, so they stay black boxes
# with their LEF outline, pins and labels; each pin is also drawn on its metal, so that the router's
# wires end on metal in the GDS.
kept = 0
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    if cell.name not in macros:
        cell.clear()
        continue
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype == 251 and not cell.shapes(index).is_empty():
            cell.shapes(layout.layer(info.layer, 0)).insert(cell.shapes(index))
    kept += 1
print(f"merge: {kept} SRAM masters kept as black boxes")
for name in ("L", "SL"):
    layout.read(os.path.join(platform, f"gds/asap7sc7p5t_28_{name}_220121a.gds"))

# TOP CELL ONLY
merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top.name)
merged_top.copy_tree(top)
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        print(f"merge: cell {cell.name} has no layout")
        errors += 1
    if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
        print(f"merge: cell {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(f"merge: {errors} faults, no GDS written")
merged.write(gds_file)
print(f"merge: wrote {gds_file} with {merged.cells()} cells")
