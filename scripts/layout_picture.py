# ============================================================================
# layout_picture.py  Render a layout database to a small PNG
# ============================================================================
# Usage: python3 layout_picture.py LAYOUT OUT.png [LEF ...] [--marks REPORT]
# LAYOUT is a GDS, or a DEF read together with the LEF files given. With
# --marks, each spare group listed in REPORT (the report of make spares) is
# marked by a red square of 60 um around its centre.

import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) < 3:
    sys.exit("usage: layout_picture.py LAYOUT OUT.png [LEF ...]")

arguments = sys.argv[1:]
marks_report = None
if "--marks" in arguments:
    index = arguments.index("--marks")
    if index + 1 >= len(arguments):
        sys.exit("layout_picture: --marks needs a report")
    marks_report = arguments[index + 1]
    del arguments[index:index + 2]
layout_file = arguments[0]
picture = arguments[1]
lef_files = arguments[2:]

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

markers = []
if marks_report:
    import re
    centres = []
    for line in open(marks_report):
        match = re.match(r"^spare_g\d+\s+([-\d.]+)\s+([-\d.]+)\s", line)
        if match:
            centres.append((float(match.group(1)), float(match.group(2))))
    if not centres:
        sys.exit(f"layout_picture: {marks_report} lists no spare group")
    for x, y in centres:
        marker = lay.Marker(view)
        marker.set(db.DBox(x - 30, y - 30, x + 30, y + 30))
        marker.color = 0xff0000
        marker.frame_color = 0xff0000
        marker.line_width = 2
        marker.dither_pattern = 1
        markers.append(marker)
    print(f"layout_picture: {len(centres)} spare groups marked")

# Keep the picture small enough for the README
view.save_image(picture, 960, 600)
print(f"layout_picture: wrote {picture}")
