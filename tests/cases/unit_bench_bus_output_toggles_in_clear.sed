# Output port fault for the unit benches
# Ignore ob_credit toggles while the bus side is cleared, so that credit
# granted during an output port reset is lost.
s/(assign credit_toggle = credit_settle == 2'd3 && credit_synchronized != credit_previous);/\1 \&\& !bus_clear;/
