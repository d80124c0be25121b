# Input port fault for the unit benches
# Keep the held boundary over the clear, so that a boundary that arrived
# during an input port reset joins the first entry after it.
/end else if \(bus_clear\) begin/{
n
s/held_valid <= 1'b0;/held_valid <= held_valid;/
}
