# Clock and reset fault for the unit benches
# Take core_quiet from the core logic reset itself, so that it rises and falls
# with the reset instead of one clk_core edge before it.
s/(assign core_quiet = )!core_logic_request_n/\1!core_logic_reset_held_n/
