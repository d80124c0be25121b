# Register bank fault for the unit benches
# Reset the spi_cs_n synchronizer with the bank, as before the mend, so that
# the bank misses a frame that ends before its reset synchronizer lets it go,
# and the SPI slave counts the next frame on from that frame's edges.
s/\.reset_n\(1'b1\)/.reset_n(reset_n)/
