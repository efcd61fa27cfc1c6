import argparse
import os

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--layer-map", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The reader resolves relative LEF paths from the DEF's folder, and would then leave a memory as an
# empty box with only a warning.
lefs = [os.path.abspath(path) for path in args.lef]
for path in lefs + [os.path.abspath(path) for path in args.gds]:
    if not os.path.isfile(path):
        raise SystemExit(f"merge_gds: {path} is missing")

# READ THE ROUTED LAYOUT
# Cells take their drawn layout from the GDS files, never the LEF abstract, so the merged file holds
# every transistor of the cells and the memories.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = args.layer_map
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
config.produce_cell_outlines = False
config.produce_regions = False
config.produce_placement_blockages = False
config.produce_blockages = False
config.produce_obstructions = False

layout = db.Layout()
layout.read(args.def_file, options)

# CHECKS
top = layout.cell(args.top)
if top is None:
    raise SystemExit(f"merge_gds: no cell {args.top} in {args.def_file}")
empty = sorted(
    layout.cell(index).name
    for index in top.called_cells()
    if layout.cell(index).is_empty() and layout.cell(index).child_cells() == 0
)
if empty:
    raise SystemExit(f"merge_gds: {len(empty)} cells have no layout, such as {', '.join(empty[:5])}")

for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)

layout.write(args.out)
print(f"merge_gds: wrote {args.out} with {len(list(top.each_child_cell()))} cell types under {args.top}")
