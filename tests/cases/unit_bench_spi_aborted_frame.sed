# SPI slave fault for the unit benches
# Decode the last data edge from the stored count, which ignores frame_epoch,
# so that a frame aborted after 23 edges writes on the next frame's first edge.
s/(assign last_data_edge = selected && )edges_before/\1edge_count/
