# Register bank fault for the unit benches
# Start the bank out of reset as if spi_cs_n had been high before, so that a
# read frame already running when the bank leaves reset shows the snapshot
# held in reset instead of the status at the bank's first cycle.
s/select_previous <= 1'b1;/select_previous <= 1'b0;/
