# Input port fault for the unit benches
# Write the column of the arriving word into a held boundary's entry in place
# of the held column.
s/\{1'b1, capture_end_of_row, held_data\}/{1'b1, capture_end_of_row, capture_data}/
