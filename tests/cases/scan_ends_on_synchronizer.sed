# Chain order for the scan check that ends on a synchronizer
# Move the first stage of the output credit synchronizer to the end of chain 7,
# the last chain in the report.
/^7 flop u_core\/u_output_port\.u_credit_sync\.first_stage/{
  h
  d
}
$G
