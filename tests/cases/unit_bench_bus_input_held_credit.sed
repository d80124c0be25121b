# Input port fault for the unit benches
# Count the held boundary as returnable, so that its credit comes back before
# the core has taken it.
s/(assign returnable = outstanding - occupancy) - COUNT_BITS'\(held_valid\);/\1;/
