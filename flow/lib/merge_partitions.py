# Merge the partitions' own GDS into the top's stream (klayout -zz -r)
#
# KLayout adds a read cell's shapes to a cell of the same name, so the kit
# cells inside a partition's GDS would be drawn twice. We empty every cell
# of a partition's GDS that the top already holds, keep the partition's own
# cell, and only then read it in.

import os
import sys

import pya

top_layout = pya.Layout()
top_layout.read(top_gds)
design = top_layout.top_cell().name
errors = 0

for path in partition_gds.split():
    partition = pya.Layout()
    partition.read(path)
    name = partition.top_cell().name
    if not top_layout.has_cell(name) or not top_layout.cell(top_layout.cell_by_name(name)).is_empty():
        print(f"[ERROR] the top holds no empty cell {name} for {path}")
        errors += 1
        continue
    for cell in partition.each_cell():
        if cell.name != name and top_layout.has_cell(cell.name):
            cell.clear()
    stripped = out_gds + "." + name + ".gds"
    partition.write(stripped)
    top_layout.read(stripped)
    os.remove(stripped)
    print(f"[INFO] merged {name} from {path}")

allowed_empty = set(allow_empty.split())
for cell in top_layout.each_cell():
    if cell.is_empty() and cell.name not in allowed_empty:
        print(f"[ERROR] cell {cell.name} is empty")
        errors += 1
if [cell.name for cell in top_layout.top_cells()] != [design]:
    print(f"[ERROR] top cells {[cell.name for cell in top_layout.top_cells()]}, not {design} alone")
    errors += 1

top_layout.write(out_gds)
sys.exit(errors)
