# Layout picture of the final GDS
#
# Run as klayout -b -r layout_picture.py -rd gds=FINAL.gds -rd output=PICTURE.png

import pya

# Show the signal metals, the grid and the seal ring
# Metal1 and Metal2 cover the rows almost solidly and are left out.
layers = [
    (30, 0, "#3a78c0"), (50, 0, "#c08a20"), (67, 0, "#b04a9a"), (126, 0, "#8a6d3b"),
    (134, 0, "#5a8a3c"), (39, 0, "#e0e0e0"),
]
view = pya.LayoutView()
print(f"reading {gds}")
view.load_layout(gds, False)
view.clear_layers()
for layer, datatype, colour in layers:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0 if layer == 39 else 5
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(output, 1600, 1020)
print(f"wrote {output}")
