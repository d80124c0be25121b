# Signal wires on TopMetal1 for the routing layer check
# Move every Metal5 piece of the signal nets to TopMetal1.
/^NETS /,/^END NETS/s/ NEW Metal5 / NEW TopMetal1 /
