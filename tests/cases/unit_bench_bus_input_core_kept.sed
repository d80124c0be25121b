# Input port fault for the unit benches
# Stop the core side from dropping entries while it is cleared, so that words
# written before an input port reset reach the core after it.
s/\.read_enable\(word_ready \|\| core_clear\),/.read_enable(word_ready),/
