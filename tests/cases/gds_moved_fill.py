# Moved front-end fill tile

import sys

import pya

STEP = 0.1
GATPOLY_OFFSET = (0.68, 6.1)
ACTIV_SIZE = 5.0

# Read the layout
print(f"gds_moved_fill: reading {input}")
layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu
activ = top.shapes(layout.layer(1, 22))
gatpoly = top.shapes(layout.layer(5, 22))

# Find the lowest combined tile
# A combined tile is an Activ square with a GatPoly bar above it, both flat in
# the top cell, so the square is found from the bar's corner.
bars = sorted(gatpoly.each(), key=lambda shape: (shape.bbox().bottom, shape.bbox().left))
if not bars:
    print("gds_moved_fill: no GatPoly fill in the top cell")
    sys.exit(1)
bar = bars[0]
origin = bar.bbox().p1 - pya.Vector(round(GATPOLY_OFFSET[0] / dbu), round(GATPOLY_OFFSET[1] / dbu))
square_box = pya.Box(origin, origin + pya.Vector(round(ACTIV_SIZE / dbu), round(ACTIV_SIZE / dbu)))
squares = [shape for shape in activ.each_touching(square_box) if shape.bbox() == square_box]
if len(squares) != 1:
    print(f"gds_moved_fill: no Activ fill square at {square_box.to_dtype(dbu)}")
    sys.exit(1)

# Move the tile
step = pya.Trans(round(STEP / dbu), 0)
for name, shapes, shape in [("Activ", activ, squares[0]), ("GatPoly", gatpoly, bar)]:
    print(f"gds_moved_fill: moving the {name} fill at {shape.bbox().to_dtype(dbu)} by {STEP} um")
    shapes.transform(shape, step)

layout.write(output)
print(f"gds_moved_fill: wrote {output}")
