# Netlist fault for the four-state simulation
# Connect the data input of the flop that drives ob_valid to a net that
# nothing drives, so that ob_valid is unknown from the first clock after reset.
/u_output_port\.bus_valid\$_DFF/,/;/ s/\.D([^)]*)/.D(four_state_undriven)/
