"""Stream a routed partition DEF to GDS with the layouts of its cells and SRAMs."""

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lefs", required=True, help="technology LEF first, then cell and macro LEFs")
parser.add_argument("--gds", required=True, help="cell and macro layouts")
parser.add_argument("--tech", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/sg13g2.lyt"))
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

for path in [args.def_file, args.tech, *args.lefs.split(), *args.gds.split()]:
    if not os.path.isfile(path):
        sys.exit(f"missing input {path}")

# The technology's layer map, with LEF paths made absolute, since the .lyt counts
# them from the DEF's folder and would drop the vias otherwise.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), "sg13g2.map")
lefdef.lef_files = [os.path.abspath(path) for path in args.lefs.split()]
lefdef.read_lef_with_def = False
# Cells stay empty here and take their contents from the kit's GDS below.
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"no cell {args.top} in {args.def_file}")

for path in args.gds.split():
    layout.read(path)

# Every cell that the DEF places must have a layout. Some leaf cells inside the
# SRAMs are empty in the kit's own GDS, so only the placed ones are judged.
used = set(top.called_cells())
empty = [layout.cell(index).name for index in top.each_child_cell()
         if layout.cell(index).is_empty() and layout.cell(index).child_cells() == 0]
if empty:
    sys.exit(f"{len(empty)} cells without a layout: {' '.join(sorted(empty)[:10])}")

for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)

layout.write(args.out)
print(f"cells {len(used)}, layers {layout.layers()}")
print(f"wrote {args.out}")
