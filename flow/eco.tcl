# Timing repair on the routed database

source [file dirname [info script]]/common.tcl
set start [clock milliseconds]
set ::clock_tree_built 1
load_stage $build_dir/8_route.odb
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]
set block [ord::get_db_block]

remove_fillers

# Extract the routed wires
# The platform's rules are nominal. As at sign-off, the slow corner takes 1.12
# times their capacitance and the fast corner 0.88 times. New and changed nets
# get placement estimates in the repair.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/8_route.spef
foreach {corner factor} {slow 1.12 fast 0.88} {
  exec python3 $::env(PROJECT_ROOT)/scripts/scale_spef.py $build_dir/8_route.spef \
    $build_dir/8_route_$corner.spef $factor
}
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build_dir/8_route_$corner.spef
}
report_run_time "extraction" $start

# Leave the output bus out, as at the earlier stages
set output_bus [get_ports {ob_data[*] ob_valid ob_eoc}]
set_false_path -to $output_bus
foreach corner $corners {
  puts [format "routed, %s corner: setup %.3f ns, hold %.3f ns" $corner \
    [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}

# Repair setup and hold
# The margins cover the fresh routes below, whose detours differ from the
# extracted ones: in the first routed run some nets came out at twice their
# global-route capacitance, so drivers get 20% slew and capacitance margin and
# paths 0.3 ns of setup margin. Hold gets 0.1 ns, since 0.05 ns left four
# macro address pins 0.037 ns short at sign-off (run signoff-1).
repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing -setup -setup_margin 0.3 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 0.1 -verbose
detailed_placement
check_placement -verbose
report_run_time "repair" $start

# Route every signal net again
# Routing only the changed nets failed here: the global router misreads the
# stored wires that end on a macro pin (DRT-1010), and the detailed router then
# ran into tens of thousands of violations against the kept wires. The repaired
# netlist is therefore routed afresh with the route stages' settings.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
global_route -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $build_dir/reports/9_eco_congestion.rpt
detailed_route -output_drc $build_dir/reports/9_eco_drc.rpt -droute_end_iter 30 \
  -drc_report_iter_step 5 -verbose 1
report_run_time "routing" $start

# Repair antennas on the new wires
# Three rounds left one macro input over the ratio (run eco-3), and each round
# routes again only around its new diodes, so up to six are allowed.
set rounds 0
while {[check_antennas] > 0 && $rounds < 6} {
  incr rounds
  repair_antennas sg13g2_antennanp -iterations 3
  detailed_route -output_drc $build_dir/reports/9_eco_drc.rpt -droute_end_iter 30 -verbose 1
  report_run_time "antenna round $rounds" $start
}

# Fill the rows again
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose

global_connect
write_db $build_dir/9_eco.odb
report_run_time "ECO stage" $start
