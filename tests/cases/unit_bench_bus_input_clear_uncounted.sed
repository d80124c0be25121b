# Input port fault for the unit benches
# Clear the capture valid flop with the port, so that words arriving during an
# input port reset are dropped without their credit.
s/capture_valid <= bus_valid;/capture_valid <= bus_valid \&\& !bus_clear;/
