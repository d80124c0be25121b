# Input port fault for the unit benches
# Drop the end-of-row flag from a held boundary's entry, so that a row ended
# by the word after a boundary loses its end.
s/\{1'b1, capture_end_of_row, held_data\}/{1'b1, 1'b0, held_data}/
