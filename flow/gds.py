"""Streams a routed DEF to GDS with KLayout, and puts the kit's cell and SRAM layouts in place
of the LEF abstracts. The technology file and layer map are the open flow's IHP platform files,
read where they are installed."""

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
parser.add_argument("--map", required=True, help="layer map of the LEF and DEF layers")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--out", required=True)
# The SRAM layouts hold bit-cell placeholders that are empty by design.
parser.add_argument("--allow-empty", default=r"RM_IHPSG13_\dP_BITKIT_16x2_")
args = parser.parse_args()

# The technology file's reader reads every LEF in the DEF's folder and finds its map beside
# itself; both are given here by full path instead.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.map_file = args.map
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = args.lef

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"no cell {args.top} in {args.def_file}")

# abstracts out, vias kept, then the drawn cells in their place
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in args.gds:
    layout.read(gds)

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(args.top).copy_tree(top)

errors = 0
allowed = re.compile(args.allow_empty)
for cell in merged.each_cell():
    if cell.is_empty() and not allowed.match(cell.name):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.name != args.top and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"{errors} faults, no GDS written")

merged.write(args.out)

# the top cell's own pin shapes and labels, by layer/datatype
top = merged.cell(args.top)
pins = {}
for layer in merged.layer_indexes():
    info = merged.get_info(layer)
    shapes = top.shapes(layer)
    texts = sum(1 for shape in shapes.each() if shape.is_text())
    if info.datatype in (2, 25) and shapes.size():
        pins[f"{info.layer}/{info.datatype}"] = f"{shapes.size() - texts} shapes, {texts} labels"
print(f"wrote {args.out}: {merged.cells()} cells, top {args.top}")
for key, value in sorted(pins.items()):
    print(f"top cell {key}: {value}")
