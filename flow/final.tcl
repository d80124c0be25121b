# Final database, netlist and extracted wires

source [file dirname [info script]]/common.tcl
set start [clock milliseconds]
set ::clock_tree_built 1
load_stage $build_dir/9_eco_4.odb
set_propagated_clock [all_clocks]

# Refill the rows, widest fill cells first
# sg13g2_fill_8 carries 28.8% Activ and sg13g2_fill_2 only 21.5%, and the
# sparse ends of the band of rows missed the 25% local Activ density with the
# narrow cells alone (run signoff-2).
remove_fillers
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# Check the routed database
check_placement -verbose
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "[llength $unrouted] nets have no wires, among them [lrange $unrouted 0 4]"
}
set antenna_nets [check_antennas -report_file $build_dir/reports/final_antennas.rpt]
puts "nets over the antenna rules: $antenna_nets"

# Write the database and views before extraction
# Extraction drops the router's patches, so the database is written first.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_sdc $build_dir/final.sdc
write_verilog -remove_cells {sg13g2_Corner sg13g2_Filler* bondpad_* sg13g2_fill_* sg13g2_antennanp} \
  $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_power.v
report_run_time "final views" $start

# Extract the routed wires
# The platform's rules are nominal. As at sign-off, the slow corner takes 1.12
# times their capacitance and the fast corner 0.88 times.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/final.spef
foreach {corner factor} {slow 1.12 fast 0.88} {
  exec python3 $::env(PROJECT_ROOT)/scripts/scale_spef.py $build_dir/final.spef \
    $build_dir/final_$corner.spef $factor
}
report_run_time "extraction" $start
