# Flatten the seal ring and fill into the top cell
#
# Sign-off holds the GDS to the database cell by cell, and accepts extra shapes
# only in the top cell, so the seal ring and fill cells that the scripts add as
# instances are copied into the top cell as shapes, and their cells removed.
# Run as
#   klayout -b -r flatten_extras.py -rd placed=MERGED.gds -rd filled=FILLED.gds -rd output=FINAL.gds

import pya

# Find the cells that the placed design uses
print(f"reading {placed}")
design = pya.Layout()
design.read(placed)
design_cells = {cell.name for cell in design.each_cell()}
top_name = design.top_cell().name

# Find the cells that were added
print(f"reading {filled}")
layout = pya.Layout()
layout.read(filled)
top = layout.cell(top_name)
if top is None:
    raise SystemExit(f"flatten_extras: no top cell {top_name} in {filled}")
extras = [cell.cell_index() for cell in layout.each_cell()
          if cell.name not in design_cells and cell.cell_index() != top.cell_index()]
print(f"added cells: {' '.join(sorted(layout.cell(index).name for index in extras))}")

# Copy their shapes into the top cell
for layer in layout.layer_indexes():
    shapes = top.begin_shapes_rec(layer)
    shapes.unselect_all_cells()
    shapes.select_cells(extras)
    shapes.min_depth = 1
    target = top.shapes(layer)
    count = 0
    while not shapes.at_end():
        target.insert(shapes.shape(), shapes.trans())
        count += 1
        shapes.next()
    if count:
        print(f"  {layout.get_info(layer)}: {count} shapes")

# Remove the added instances and cells
for instance in list(top.each_inst()):
    if instance.cell_index in extras:
        instance.delete()
for index in extras:
    if layout.cell(index) is not None:
        layout.delete_cell(index)
if len(layout.top_cells()) != 1:
    raise SystemExit("flatten_extras: more than one top cell is left")

layout.write(output)
print(f"wrote {output}")
