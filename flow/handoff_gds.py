#!/usr/bin/env python3
"""What the top's GDS holds: the engine copies with their layout, the filler cells, and the cells left as black boxes."""
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", required=True)
parser.add_argument("--block", required=True, help="the hardened block that must be merged in")
parser.add_argument("--copies", type=int, required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
failures = []
top = layout.cell(args.top)
if top is None:
    sys.exit(f"FAIL {args.gds}: no cell {args.top}")


placed = {top.cell_index(): 1}


def placements(index):
    """How often a cell is placed in the top, through every level of the hierarchy."""
    if index not in placed:
        placed[index] = sum(parent.inst().size() * placements(parent.parent_cell_index())
                            for parent in layout.cell(index).each_parent_inst())
    return placed[index]


block = layout.cell(args.block)
copies = 0 if block is None else sum(1 for instance in top.each_inst() if instance.cell_index == block.cell_index())
if block is None or block.is_empty() or block.bbox().empty():
    failures.append(f"{args.block} has no layout in {args.gds}")
if copies != args.copies:
    failures.append(f"{copies} copies of {args.block} in {args.top}, expected {args.copies}")

fillers = {cell.name: placements(cell.cell_index()) for cell in layout.each_cell() if cell.name.startswith("FILLER")}
if not sum(fillers.values()):
    failures.append("no filler cells")
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != args.top)

lines = [
    f"{args.gds}: top cell {args.top}, {layout.cells()} cells, "
    f"{top.dbbox().width():.3f} x {top.dbbox().height():.3f} um",
    f"{args.block}: {copies} copies, with its own layout",
    f"filler cells placed: {sum(fillers.values())} ({', '.join(f'{name} {count}' for name, count in sorted(fillers.items()))})",
    f"cells without layout, left as black boxes: {', '.join(empty) or 'none'}",
]
with open(args.out, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
for failure in failures:
    print("FAIL", failure)
sys.exit(1 if failures else 0)
