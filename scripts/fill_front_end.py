# Activ and GatPoly fill outside the cells
#
# The kit's fill script does not finish its Activ and GatPoly step on a die of
# this size, so this one fills those two layers in tiles. Fill goes only where
# no cell lies, with a margin around every cell outline that covers the fill
# rules' distances to the cells' own shapes, and inside the seal ring. The
# shapes follow the kit's fill patterns. Run as
#   klayout -b -r fill_front_end.py -rd input=IN.gds -rd output=OUT.gds

import pya

# Fill patterns and distances, from the kit's rules
# A combined tile holds a 5.0 um Activ square (the widest that AFil.a allows)
# and a 3.2 um GatPoly bar 1.1 um above it (GFil.d). Tiles abut at 0.42 um
# Activ spacing (AFil.b), and each bar keeps 1.1 um from the Activ of every
# neighbouring tile. Two more passes put Activ squares alone, 5.0 um and then
# 2.0 um wide, where a whole tile does not fit. Cell outlines are the GDS boxes of the cells, so every shape of
# a cell lies inside them. The margin around macros and pad cells covers the
# largest distance that the fill rules ask (1.5 um from PWell:block, AFil.i),
# and the one around row cells, which hold no PWell:block, the 1.1 um from
# GatPoly and Cont (AFil.c, GFil.d).
ACTIV = (1, 22)
GATPOLY = (5, 22)
ACTIV_SIZE = 5.0
SMALL_ACTIV_SIZE = 2.0
ACTIV_SPACE = 0.42
TILE_WIDTH = 5.42
TILE_HEIGHT = 10.4
GATPOLY_BOX = (0.68, 6.1, 4.32, 9.3)
CELL_MARGIN = 1.6
ROW_CELL_MARGIN = 1.15
SEAL_MARGIN = 2.0

layout = pya.Layout()
print(f"reading {input}")
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def micron(value):
    return int(round(value / dbu))


# Keep out every cell outline but the seal ring's, with its margin
print(f"collecting {top.child_instances()} cell outlines")
outlines = pya.Region()
row_outlines = pya.Region()
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if name.startswith("sealring"):
        continue
    if name.startswith("sg13g2_") and not name.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner")):
        row_outlines.insert(instance.bbox())
    else:
        outlines.insert(instance.bbox())
keep_out = outlines.merged().sized(micron(CELL_MARGIN)) + row_outlines.merged().sized(micron(ROW_CELL_MARGIN))

# Fill inside the seal ring only
seal = pya.Region(top.begin_shapes_rec(layout.layer(39, 0)))
seal.merge()
inside = seal.holes().sized(-micron(SEAL_MARGIN)) if not seal.is_empty() else pya.Region()
if inside.is_empty():
    raise SystemExit("fill_front_end: no seal ring (EdgeSeal 39/0) in the top cell")

# Keep out the top cell's own shapes on the front-end layers
for layer in [(1, 0), (5, 0), (6, 0), (31, 0), (26, 0)]:
    index = layout.find_layer(*layer)
    if index is not None:
        keep_out += pya.Region(top.shapes(index)).sized(micron(CELL_MARGIN))
free = (inside - keep_out).merged()
print(f"free area for fill: {free.area() * dbu * dbu / 1e6:.3f} mm2")


# Fill a region with one cell on a grid from the die origin
def fill(region, cell, width, height):
    before = top.child_instances()
    remaining = pya.Region()
    region.fill(top, cell.cell_index(), pya.Box(0, 0, micron(width), micron(height)),
                pya.Point(0, 0), remaining)
    print(f"{cell.name}: {top.child_instances() - before} fill arrays")
    return remaining


activ_layer = layout.layer(*ACTIV)
gatpoly_layer = layout.layer(*GATPOLY)

# Fill combined tiles
tile = layout.create_cell("front_end_fill")
tile.shapes(activ_layer).insert(pya.Box(0, 0, micron(ACTIV_SIZE), micron(ACTIV_SIZE)))
tile.shapes(gatpoly_layer).insert(pya.Box(*[micron(value) for value in GATPOLY_BOX]))
remaining = fill(free, tile, TILE_WIDTH, TILE_HEIGHT)

# Fill Activ alone in what is left, in large squares and then in small ones
for size in [ACTIV_SIZE, SMALL_ACTIV_SIZE]:
    square = layout.create_cell(f"activ_fill_{size:.0f}")
    square.shapes(activ_layer).insert(pya.Box(0, 0, micron(size), micron(size)))
    remaining = fill(remaining, square, size + ACTIV_SPACE, size + ACTIV_SPACE)

# Report the fill
for name, layer in [("Activ", activ_layer), ("GatPoly", gatpoly_layer)]:
    area = pya.Region(top.begin_shapes_rec(layer)).area() * dbu * dbu / 1e6
    print(f"{name} fill: {area:.3f} mm2")

layout.write(output)
print(f"wrote {output}")
