# Unbalanced chain order for the scan check
# Move the active-list flops of chain 3 onto chain 4.
s/^3 flop u_core\/u_sweep\/u_active_list\//4 flop u_core\/u_sweep\/u_active_list\//
