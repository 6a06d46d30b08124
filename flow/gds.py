# Usage: $PYTHON_EXE flow/gds.py DEF OUT.gds TOP; run from the project root.
import os
import sys

import klayout.db as db

def_file, out_file, top_name = sys.argv[1:4]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
macros = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]

# LEF and DEF
# The LEF paths are given in full, since the reader would otherwise look
# for them beside the DEF and drop the vias with a warning only.
tech = db.Technology()
tech.load(os.path.join(platform, "sg13g2.lyt"))
options = tech.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(sram, "lef", name + ".lef") for name in macros]

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"GDS: no cell {top_name} in {def_file}")

# CELL VIEWS
# The abstract views from the LEF are emptied and filled again from the
# cells' own GDS.
abstracts = []
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        abstracts.append(cell.name)
layout.read(os.path.join(platform, "gds", "sg13g2_stdcell.gds"))
for name in macros:
    layout.read(os.path.join(sram, "gds", name + ".gds"))

# CHECKS
out = db.Layout()
out.dbu = layout.dbu
out.create_cell(top_name).copy_tree(top)
empty = [cell.name for cell in out.each_cell() if cell.is_empty() and cell.name in abstracts]
if empty:
    sys.exit("GDS: cells left without layout: " + " ".join(sorted(empty)))
vias = [cell.name for cell in out.each_cell() if cell.name.startswith("VIA")]
print(f"GDS: {out.cells()} cells, {len(vias)} via cells")
out.write(out_file)
print(f"GDS: wrote {out_file}")
