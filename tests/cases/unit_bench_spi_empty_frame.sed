# Register bank fault for the unit benches
# Toggle the frame epoch at the end of every frame, as if the SPI slave had
# always taken it, so that a frame without spi_sclk edges undoes the restart
# that the frame before it asked for.
s/frame_end_delay\[1\] && epoch_taken == frame_epoch/frame_end_delay[1]/
