# Output port fault for the unit benches
# Keep the beat half over the clear, so that the first entry after an output
# port reset starts with its high half.
/else if \(bus_clear\) begin/{
n
s/beat_high <= 1'b0;/beat_high <= beat_high;/
}
