# Moved standard cell instance

import sys

import pya

STEP = 0.48
SKIPPED_PREFIXES = ("sg13g2_fill", "sg13g2_decap", "sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner")

# Read the layout
print(f"gds_moved_cell: reading {input}")
layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu

# Find the logic cell nearest the die centre
centre = top.bbox().center()
candidates = [instance for instance in top.each_inst()
              if instance.cell.name.startswith("sg13g2_") and not instance.cell.name.startswith(SKIPPED_PREFIXES)]
if not candidates:
    print("gds_moved_cell: no standard cell in the top cell")
    sys.exit(1)
instance = min(candidates, key=lambda candidate: candidate.bbox().center().distance(centre))

# Move it by one site
print(f"gds_moved_cell: moving {instance.cell.name} at {instance.bbox().to_dtype(dbu)} by {STEP} um")
instance.transform(pya.Trans(round(STEP / dbu), 0))

layout.write(output)
print(f"gds_moved_cell: wrote {output}")
