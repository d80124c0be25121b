# Input port fault for the unit benches
# Write every word as an entry of its own, as before the merge, so that an
# end-of-row word after a boundary takes a core cycle without a record.
s/(held_valid <= )!capture_end_of_row;/\11'b0;/
s/(assign entry_write = capture_valid && !bus_clear) && \(held_valid \|\| capture_end_of_row\);/\1;/
s/(assign entry = )held_valid \? .*;/\1{!capture_end_of_row, capture_end_of_row, capture_data};/
