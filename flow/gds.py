#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' own layouts and any hardened blocks."""
import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--cells", nargs="+", required=True, help="GDS of the standard cells")
parser.add_argument("--block", nargs="*", default=[], help="NAME=GDS of a hardened block")
parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
# KLayout finds relative LEF paths from the DEF's folder, and drops a LEF that
# it can't find with only a warning.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)

def shapes_of(cell):
    layout_of = cell.layout()
    found = []
    for index in layout_of.layer_indexes():
        info = layout_of.get_info(index)
        for shape in cell.shapes(index).each():
            found.append((info.layer, info.datatype, str(shape.dpolygon)))
    return sorted(found)

# Hardened blocks
# A block's GDS is read into the same layout, where its own cells fill the
# empty block cell. The vias that both levels use are checked to be the same,
# then emptied on the top's side so that each shape is read once.
blocks = [item.split("=", 1) for item in args.block]
for name, path in blocks:
    block_layout = db.Layout()
    block_layout.read(path)
    if block_layout.cell(name) is None or layout.cell(name) is None:
        sys.exit(f"gds: block {name} is missing from {path} or from the DEF")
    for block_cell in block_layout.each_cell():
        own = layout.cell(block_cell.name)
        if own is None or not block_cell.name.startswith("VIA_"):
            continue
        if shapes_of(own) != shapes_of(block_cell):
            sys.exit(f"gds: via {block_cell.name} differs between {args.top} and {name}")
        own.clear()
    layout.cell(name).clear()
    layout.read(path)

# Cells keep only the vias and blocks; the kit cells take their layouts from
# the library GDS, read once.
kept = {top.cell_index()} | {layout.cell(name).cell_index() for name, path in blocks}
for cell in layout.each_cell():
    if cell.cell_index() not in kept and not cell.name.startswith("VIA_"):
        cell.clear_shapes()
        cell.clear_insts()
for path in args.cells:
    layout.read(path)

# Only the design's tree is written.
out = db.Layout()
out.dbu = layout.dbu
out_top = out.create_cell(args.top)
out_top.copy_tree(top)

allowed = re.compile(args.allow_empty) if args.allow_empty else None
errors = 0
for cell in out.each_cell():
    if cell.is_empty() and cell.name != args.top:
        if allowed and allowed.match(cell.name):
            print(f"gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"gds: {cell.name} has no layout")
            errors += 1
    if cell.name != args.top and cell.parent_cells() == 0:
        print(f"gds: {cell.name} is an orphan")
        errors += 1

out.write(args.out)
print(f"gds: wrote {args.out} with {out.cells()} cells")
sys.exit(1 if errors else 0)
