# ------------------------------------------------------------------
# layout_image.py  PNG picture of a stage's DEF through KLayout
# ------------------------------------------------------------------

import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
width, height = (int(sys.argv[3]), int(sys.argv[4])) if len(sys.argv) > 4 else (2000, 1280)
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

lefdef = db.LEFDEFReaderConfiguration()
lefdef.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(sram, "RM_IHPSG13_1P_256x64_c2_bm_bist.lef"),
    os.path.join(sram, "RM_IHPSG13_1P_64x64_c2_bm_bist.lef"),
]
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.macro_resolution_mode = 1
options = db.LoadLayoutOptions()
options.lefdef_config = lefdef

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("cell-box-visible", "true")
view.set_config("cell-box-color", "#c0c0c0")
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(png_file, width, height)
