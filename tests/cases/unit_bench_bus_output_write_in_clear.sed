# Output port fault for the unit benches
# Write the core's line words into the FIFO while the core side is cleared, so
# that words written during an output port reset can reach the bus.
s/\.write_enable\(line_valid && !core_clear\),/.write_enable(line_valid),/
