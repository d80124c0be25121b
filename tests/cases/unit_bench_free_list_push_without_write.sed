# Free list fault for the unit benches
# Let a block pushed onto a stack take the link port as a read, so that its
# link word is never written and the stack below it is lost.
s/assign link_write = push;/assign link_write = 1'b0;/
