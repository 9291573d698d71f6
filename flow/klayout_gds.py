# ------------------------------------------------------------------
# klayout_gds.py  GDS from the final DEF and the cell layouts
# ------------------------------------------------------------------

import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
macros = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]

lefdef = db.LEFDEFReaderConfiguration()
lefdef.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + \
                   [os.path.join(sram, "lef", name + ".lef") for name in macros]
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.read_lef_with_def = False
# Cells keep only their names here. Their layouts come from the GDS files below.
lefdef.macro_resolution_mode = 2
options = db.LoadLayoutOptions()
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

cells = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")] + \
        [os.path.join(sram, "gds", name + ".gds") for name in macros]
for path in cells:
    layout.read(path)

children = [layout.cell(index) for index in top.each_child_cell()]
missing = sorted({cell.name for cell in children if cell.is_empty()})
if missing:
    sys.exit("cells without layout: " + " ".join(missing[:20]))

# The cell libraries bring every cell of theirs as a further top cell
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
layout.write(gds_file)
print("wrote %s, top cell %s" % (gds_file, top.name))
