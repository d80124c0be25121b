# SPI slave fault for the unit benches
# Clear the write hand-off while spi_cs_n is high, so that a write frame whose
# spi_cs_n rises at edge 24 reaches the core as address 0x00 and data 0x0000,
# or not at all.
/Hand a complete write to the core/,/endmodule/ s/chip_reset_n/frame_reset_n/g
