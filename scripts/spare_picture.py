# ------------------------------------------------------------------
# spare_picture.py  Layout picture with the spare islands marked
# ------------------------------------------------------------------

import collections
import csv
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, plan_file, png_file = sys.argv[1], sys.argv[2], sys.argv[3]
width, height = (int(sys.argv[4]), int(sys.argv[5])) if len(sys.argv) > 5 else (2000, 1280)
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

# Islands from the plan, each marked by a box 12 um wider than its cells
margin_um = 12.0
boxes = collections.OrderedDict()
with open(plan_file) as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        x, y = float(row["x_um"]), float(row["y_um"])
        x0, y0, x1, y1 = boxes.get(row["island"], (x, y, x, y))
        boxes[row["island"]] = (min(x0, x), min(y0, y), max(x1, x + 17.0), max(y1, y + 3.78))
if not boxes:
    sys.exit("spare_picture: %s lists no island" % plan_file)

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
index = view.load_layout(def_file, options, True)
layout = view.cellview(index).layout()
top = layout.top_cell()
marks = layout.layer(db.LayerInfo(1000, 0, "spare islands"))
for x0, y0, x1, y1 in boxes.values():
    top.shapes(marks).insert(db.DBox(x0 - margin_um, y0 - margin_um, x1 + margin_um, y1 + margin_um))

view.set_config("cell-box-visible", "true")
view.set_config("cell-box-color", "#c0c0c0")
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")
view.max_hier()
mark = lay.LayerPropertiesNode()
mark.source = "1000/0@%d" % (index + 1)
mark.fill_color = 0xff0000
mark.frame_color = 0xff0000
mark.dither_pattern = 0
mark.width = 3
view.insert_layer(view.end_layers(), mark)
view.zoom_fit()
view.save_image(png_file, width, height)
print("spare_picture: %d islands marked in %s" % (len(boxes), png_file))
