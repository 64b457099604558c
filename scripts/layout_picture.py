# ============================================================================
# layout_picture.py  Render a layout database to a small PNG
# ============================================================================
# Usage: python3 layout_picture.py LAYOUT OUT.png [LEF ...]
# LAYOUT is a GDS, or a DEF read together with the LEF files given.

import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) < 3:
    sys.exit("usage: layout_picture.py LAYOUT OUT.png [LEF ...]")

layout_file = sys.argv[1]
picture = sys.argv[2]
lef_files = sys.argv[3:]

# Layer colours
layer_properties = "/opt/orfs/flow/platforms/ihp-sg13g2/sg13g2.lyp"

options = db.LoadLayoutOptions()
if layout_file.endswith(".def"):
    lefdef = options.lefdef_config
    lefdef.lef_files = lef_files
    lefdef.read_lef_with_def = False
    options.lefdef_config = lefdef

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(layout_file, options, True)
view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()

# Keep the picture small enough for the README
view.save_image(picture, 960, 600)
print(f"layout_picture: wrote {picture}")
