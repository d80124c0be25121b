# Free list fault, sign-off's mutant 29
# Hold the load condition of ready word 14 at 1, so that the word loads at
# every edge of its gated clock and not only at a push into it.
s/if \(ready_push && ready_select\[i\]\) begin/if (i == 14 ? 1'b1 : ready_push \&\& ready_select[i]) begin/
