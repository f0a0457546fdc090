import os
import sys

import klayout.db as db

design = os.environ["DESIGN"]
# The final stage's DEF, or that of another stage in GDS_DIR.
layout_dir = os.environ.get("GDS_DIR", os.path.join(os.environ["BUILD_DIR"], "final"))
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform_dir, "lef")
gds_dir = os.path.join(platform_dir, "gds")

# READ OPTIONS
# The layer map is the platform's. LEF paths are given in full, because the .lyt
# counts its own from the DEF's folder.
technology = db.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
)]
# Cells are left as empty placeholders and take their layout from the kit's GDS.
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(os.path.join(layout_dir, design + ".def"), options)
top = layout.cell(design)

# CELL LAYOUTS
for name in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds",
             "asap7sc7p5t_28_R_220121a.gds"):
    layout.read(os.path.join(gds_dir, name))

empty = []
for cell in top.each_child_cell():
    child = layout.cell(cell)
    if child.is_empty() and not child.name.startswith("VIA"):
        empty.append(child.name)
if empty:
    sys.exit("cells without layout: " + " ".join(sorted(empty)[:20]))

# Cells that the kit's files bring but the design does not use are dropped.
for index in [cell.cell_index() for cell in layout.each_cell()]:
    cell = layout.cell(index)
    if cell is not None and cell.is_top() and cell.name != design:
        layout.delete_cell_rec(index)

# No time stamps, so that the same layout always gives the same file.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(os.path.join(layout_dir, design + ".gds"), save_options)
print("gds: %d cells under %s" % (sum(1 for _ in top.each_child_cell()), design))
