# Areas of the revision's changes on its five layers
# Run from the repository root as klayout -b -r runs/rev1-1/changed_areas.py;
# it flattens each layer of both GDS files and takes about 25 minutes.

import pya

LAYERS = {"Metal1.drawing": (8, 0), "Metal1.filler": (8, 22), "Via1": (19, 0), "Metal2.drawing": (10, 0),
          "Metal2.filler": (10, 22), "Via2": (29, 0), "Metal3.drawing": (30, 0), "Metal3.filler": (30, 22)}

release = pya.Layout()
release.read("build/rotator/final.gds")
revision = pya.Layout()
revision.read("build/rotator_rev1/final.gds")

# Report each layer's differences and their extent
for name, (layer, datatype) in LAYERS.items():
    before = pya.Region(release.top_cell().begin_shapes_rec(release.layer(layer, datatype)))
    after = pya.Region(revision.top_cell().begin_shapes_rec(revision.layer(layer, datatype)))
    changes = before ^ after
    if changes.is_empty():
        print(f"{name}: equal", flush=True)
        continue
    box = changes.bbox()
    print(f"{name}: {changes.count()} differing pieces, area {changes.area() / 1e6:.3f} um2, within "
          f"({box.left / 1000:.1f}, {box.bottom / 1000:.1f}; {box.right / 1000:.1f}, {box.top / 1000:.1f}) um", flush=True)
