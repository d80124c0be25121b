# Netlist with a top-level net whose name begins with a digit
# Rename the first plain wire as write_verilog would leave such a name.
0,/^ wire [a-z_]/s/^ wire \([a-z_][A-Za-z0-9_]*\);/ wire 9_\1;/
