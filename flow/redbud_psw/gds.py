"""Stream the routed top DEF to GDS with the kit's cells and the partitions' own GDS."""

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lefs", required=True, help="block LEFs, after the technology and cell LEFs")
parser.add_argument("--kit-gds", required=True, help="layouts of the kit's cells and SRAMs")
parser.add_argument("--block-gds", required=True, help="layout of the hardened partition")
parser.add_argument("--block", default="psw_port")
parser.add_argument("--tech", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/sg13g2.lyt"))
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

lefs = [os.environ.get("TECH_LEF", ""), os.environ.get("CELL_LEF", ""), *args.lefs.split()]
for path in [args.def_file, args.tech, args.block_gds, *lefs, *args.kit_gds.split()]:
    if not os.path.isfile(path):
        sys.exit(f"missing input {path}")

# LEF paths are made absolute, since the .lyt counts them from the DEF's folder
# and would drop the vias otherwise.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), "sg13g2.map")
lefdef.lef_files = [os.path.abspath(path) for path in lefs]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"no cell {args.top} in {args.def_file}")
abstract = layout.cell(args.block)
if abstract is None:
    sys.exit(f"no instance of {args.block} in {args.def_file}")

for path in args.kit_gds.split():
    layout.read(path)

# The partition's GDS holds the same kit cells again. They are skipped, so its
# cells point at the ones already read, and the partition's own cell takes the
# place of the empty one that the DEF made.
abstract.name = args.block + "__abstract"
block_options = db.LoadLayoutOptions()
block_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
layout.read(args.block_gds, block_options)
block = layout.cell(args.block)
if block is None or block.is_empty() and block.child_cells() == 0:
    sys.exit(f"{args.block_gds} has no layout of {args.block}")
replaced = 0
for instance in list(top.each_inst()):
    if instance.cell_index == abstract.cell_index():
        instance.cell_index = block.cell_index()
        replaced += 1
abstract.delete()

# Every cell that the top places must have a layout
empty = [layout.cell(index).name for index in top.each_child_cell()
         if layout.cell(index).is_empty() and layout.cell(index).child_cells() == 0]
if empty:
    sys.exit(f"{len(empty)} cells without a layout: {' '.join(sorted(empty)[:10])}")

for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)

layout.write(args.out)
print(f"partitions {replaced}, cells {len(set(top.called_cells()))}")
print(f"wrote {args.out}")
