# Revision 1 final database, netlist and extracted wires

source $::env(PROJECT_ROOT)/flow/common.tcl
set start [clock milliseconds]
set ::clock_tree_built 1
load_stage $build_dir/revision_routed.odb
set_propagated_clock [all_clocks]
global_connect

# Check the changed database
# The fill cells stay as release 1.1 placed them, since refilling the rows
# could change the base layers.
check_placement -verbose
set antenna_nets [check_antennas -report_file $build_dir/reports/final_antennas.rpt]
puts "nets over the antenna rules: $antenna_nets"
if {$antenna_nets != 0} {
  error "$antenna_nets nets break the antenna rules, and a metal-only change cannot add a diode"
}

# Write the database and views before extraction
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_sdc $build_dir/final.sdc
write_verilog -remove_cells {sg13g2_Corner sg13g2_Filler* bondpad_* sg13g2_fill_* sg13g2_antennanp} \
  $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_power.v
report_run_time "final views" $start

# Extract the routed wires
# As in the flow's final stage, the slow corner takes 1.12 times the nominal
# capacitance and the fast corner 0.88 times.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/final.spef
foreach {corner factor} {slow 1.12 fast 0.88} {
  exec python3 $::env(PROJECT_ROOT)/scripts/scale_spef.py $build_dir/final.spef \
    $build_dir/final_$corner.spef $factor
}
report_run_time "extraction" $start
