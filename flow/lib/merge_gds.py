"""Stream a routed DEF to GDS with the kit's cell layouts in place of their LEF views."""
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file, for its LEF/DEF layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell LEFs")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
parser.add_argument("--out", required=True)
parser.add_argument("--label", help="text placed in the top cell on the text layer, such as the release's name")
arguments = parser.parse_args()

# LEF paths are given in full: the technology file's own count from the DEF's folder, and a wrong one loses the
# vias with a warning only.
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = arguments.lef
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_layout_files = arguments.gds
options.lefdef_config.macro_resolution_mode = 0

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.top_cells()
if len(top) != 1:
    sys.exit(f"gds: {len(top)} top cells in {arguments.def_file}")
top = top[0]

# A placed cell without a layout would leave a hole that only the decks find
empty = sorted(layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty())
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout, such as {empty[0]}")

pins = sum(1 for layer in layout.layer_indexes() if layout.get_info(layer).datatype == 251
           for _ in top.shapes(layer).each())
labels = sum(1 for layer in layout.layer_indexes() for shape in top.shapes(layer).each() if shape.is_text())
print(f"gds: {top.name}, {top.child_cells()} cells used, {pins} pin shapes, {labels} labels")

# RELEASE LABEL
# A text on the kit's text layer (101/0) at the die's south-west corner names the release in the GDS itself. A text
# draws no shape, so no deck sees it.
if arguments.label:
    text_layer = layout.layer(101, 0)
    corner = top.bbox().p1
    top.shapes(text_layer).insert(db.Text(arguments.label, db.Trans(corner.x, corner.y)))
    print(f"gds: label '{arguments.label}' on 101/0")

writer = db.SaveLayoutOptions()
writer.format = "GDS2"
layout.write(arguments.out, writer)
print(f"gds: wrote {arguments.out}")
