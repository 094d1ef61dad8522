# GDS merge of a routed level

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF and DEF layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
parser.add_argument("--gds", nargs="+", required=True, help="cell GDS first, then hardened blocks")
parser.add_argument("--allow-empty", default="", help="pattern of cells that have no GDS and stay empty")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the DEF with the kit's layer map, and the LEFs by their full paths, since the reader takes
# a relative path from the DEF's folder and makes an empty macro, with a warning only, where it
# finds no LEF; every cell of the DEF is left as a placeholder, to be filled from the GDS files below
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(lef) for lef in args.lef]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
options.lefdef_config = lefdef
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
print(f"merge_gds: read {args.def_file}, top cell {top.name}, {top.child_instances()} instances")

# Fill the placeholders from each GDS; a cell that an earlier file gave stays as it is, so the
# standard cells inside a hardened block's GDS are not added twice
gds_options = db.LoadLayoutOptions()
gds_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for gds in args.gds:
    layout.read(gds, gds_options)
    print(f"merge_gds: read {gds}")

# Stop on a placeholder that no GDS filled, unless the pattern allows it to stay empty
allowed = re.compile(args.allow_empty) if args.allow_empty else None
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_ghost_cell() or (cell.bbox().empty() and cell.child_cells() == 0):
        if allowed and allowed.fullmatch(cell.name):
            print(f"merge_gds: {cell.name} has no GDS and stays empty")
            continue
        empty.append(cell.name)
if empty:
    sys.exit(f"merge_gds: no GDS for {len(empty)} cells: {' '.join(sorted(empty)[:20])}")

# Drop cells that nothing uses and write one top cell
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Write no time stamps, so that an unchanged layout gives the same file
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(args.out, save_options)
print(f"merge_gds: wrote {args.out} with top cell {top.name}")
