# Register bank fault for the unit benches
# Judge the SPI slave's epoch copy in the cycle that sees spi_cs_n rise, before
# a copy that crossed a cycle late has arrived, so that a frame whose only edge
# comes with the rise of spi_cs_n leaves the next frame's count running on.
s/frame_end_delay\[1\] && epoch_taken/frame_end \&\& epoch_taken/
