# Metal fill between the routes
#
# The kit's fill script places 1 um squares on a 3 um pitch and 4 um squares
# on a 6 um pitch, which between the routes of the band of rows left Metal1 to
# Metal5 below the 25% that every 800 um window needs (run signoff-1). This
# script runs after it and fills what is left of the core's rows, on Metal1 to
# Metal5, with squares of 4, 2 and 1 um that keep the kit's 0.42 um from metal,
# from other fill and from each other. Macros and pad cells keep 1 um of
# margin, as the fill rules ask of TRANS. Run as
#   klayout -b -r fill_metal.py -rd input=IN.gds -rd output=OUT.gds

import pya

# Fill rules, from the kit's deck
LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
DRAWN, PIN, FILL, NO_FILL, SLIT = 0, 2, 22, 23, 24
NO_METAL_FILL = (160, 0)
TRANS = (26, 0)
SPACE = 0.42
SIZES = [4.0, 2.0, 1.0]
BLOCK_MARGIN = 1.0
TILE = 200.0

layout = pya.Layout()
print(f"reading {input}")
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def micron(value):
    return int(round(value / dbu))


# Find the rows and the blocks
# The rows span the standard cells' outlines. Macros, pad cells and bond pads
# are blocks that the fill keeps out of.
rows = pya.Box()
blocks = pya.Region()
block_cells = set()
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if name.startswith(("RM_IHPSG13", "sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad")):
        blocks.insert(instance.bbox())
        block_cells.add(instance.cell_index)
    elif name.startswith("sg13g2_"):
        rows += instance.bbox()
if rows.empty():
    raise SystemExit("fill_metal: no standard cells in the top cell")
blocks = blocks.merged().sized(micron(BLOCK_MARGIN))
print(f"core rows {rows.width() * dbu:.1f} by {rows.height() * dbu:.1f} um")


# Collect a layer's shapes near a box, leaving out the blocks' insides
def shapes_near(index, box):
    iterator = top.begin_shapes_rec_touching(index, box)
    iterator.unselect_cells(list(block_cells))
    return pya.Region(iterator)


# Fill each layer in tiles
# A fill cell's footprint is its square with half the spacing all round, and
# footprints lie inside the tile's area that keeps half the spacing from every
# shape, so squares keep the whole spacing, across tile edges too. Each size
# fills per polygon, and the next fills what is left.
half = micron(SPACE / 2)
tile = micron(TILE)
for name, layer in LAYERS.items():
    fill_layer = layout.layer(layer, FILL)
    cells = []
    for size in SIZES:
        cell = layout.create_cell(f"{name}_fill_{size:.0f}")
        cell.shapes(fill_layer).insert(pya.Box(half, half, half + micron(size), half + micron(size)))
        cells.append((cell, pya.Box(0, 0, micron(size) + 2 * half, micron(size) + 2 * half)))
    indexes = [layout.find_layer(layer, datatype) for datatype in (DRAWN, PIN, FILL, SLIT)]
    trans = layout.find_layer(*TRANS)
    no_fill = [layout.find_layer(layer, NO_FILL), layout.find_layer(*NO_METAL_FILL)]
    before = top.child_instances()
    for x in range(rows.left, rows.right, tile):
        for y in range(rows.bottom, rows.top, tile):
            box = pya.Box(x, y, min(x + tile, rows.right), min(y + tile, rows.top))
            search = box.enlarged(micron(2 * BLOCK_MARGIN), micron(2 * BLOCK_MARGIN))
            shapes = pya.Region()
            for index in indexes:
                if index is not None:
                    shapes += shapes_near(index, search)
            keep_out = shapes.sized(half) + blocks
            if trans is not None:
                keep_out += shapes_near(trans, search).sized(micron(BLOCK_MARGIN))
            for index in no_fill:
                if index is not None:
                    keep_out += shapes_near(index, search)
            remaining = pya.Region(box) - keep_out
            for cell, footprint in cells:
                # Keep both the parts left over and the polygons too small to fill
                left = pya.Region()
                unfilled = pya.Region()
                remaining.fill(top, cell.cell_index(), footprint, None, left, pya.Vector(0, 0), unfilled)
                remaining = left + unfilled
        print(f"{name}: column {(x - rows.left) // tile + 1} of {(rows.width() + tile - 1) // tile}", flush=True)
    print(f"{name}: {top.child_instances() - before} fill arrays", flush=True)

# Drop the fill cells that no tile used
for cell in [layout.cell(index) for index in range(layout.cells())]:
    if cell is not None and cell.name.startswith(tuple(LAYERS)) and cell.parent_cells() == 0:
        layout.delete_cell(cell.cell_index())

layout.write(output)
print(f"wrote {output}")
