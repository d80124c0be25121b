# Timing repair on the routed database

source [file dirname [info script]]/common.tcl
set start [clock milliseconds]
set ::clock_tree_built 1

# Set the antenna diodes aside for the design repair
# The design repair counts an antenna diode as a load, though sign-off does
# not, so it split nets of eight gates and a diode as over the fanout limit
# (16 and 2 buffers in the ECO rounds of run release-1). The diodes leave
# their nets for the repair and return to the same nets after it.
proc set_aside_diodes {} {
  set block [ord::get_db_block]
  set diodes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
      continue
    }
    set iterm [$inst findITerm A]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend diodes [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
  puts "antenna diodes set aside for the design repair: [llength $diodes]"
  return $diodes
}

# Return the antenna diodes to their nets
proc restore_diodes {diodes} {
  set block [ord::get_db_block]
  foreach entry $diodes {
    lassign $entry iterm name
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name of antenna diode [[$iterm getInst] getName] is gone after the design repair"
    }
    $iterm connect $net
  }
}

# Read the routed database of the round before
# The first round repairs the detailed route, the second round the first
# round's result on its own extracted wires.
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
load_stage $build_dir/$input.odb
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]
set block [ord::get_db_block]

remove_fillers

# Open the routes for change
# The global router reads the stored wires and routes again only the nets that
# the repair changes. It resets the timer's parasitics, so the extracted wires,
# scaled to sign-off's corners by the extraction stage, are read after it, and
# changed nets fall back to placement estimates.
global_route -start_incremental
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build_dir/${input}_$corner.spef
}

# Leave the output bus out, as at the earlier stages
set output_bus [get_ports {ob_data[*] ob_valid ob_eoc}]
set_false_path -to $output_bus
foreach corner $corners {
  puts [format "routed, %s corner: setup %.3f ns, hold %.3f ns" $corner \
    [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}

# Note each cell's master and place before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Delay each endpoint short of the hold margin
# A move that repair_timing tries and takes back leaves the nets it touched on
# placement estimates in place of the extracted wires. In run eco-7 that read
# 0.126 ns at a macro address pin that the extracted wires put at -0.012 ns,
# and the repair ended without a change there. Each endpoint below the margin
# on the extracted wires therefore gets a delay cell at its pin first, where
# the slow corner's setup slack leaves room for it. The margin of 0.05 ns also
# covers the router's detours on nets beside the new cells, which took
# 0.031 ns from that pin in run eco-7. The new names begin with a letter:
# write_verilog leaves a top-level name unescaped, and the net
# 9_eco_hold_net_38 of run release-5 stopped every reader of the netlist.
set hold_margin 0.05
set hold_pins [dict create]
foreach corner $corners {
  foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin \
      -group_path_count 1000 -endpoint_path_count 1] {
    dict set hold_pins [get_full_name [get_property $path endpoint]] 1
  }
}
set delayed 0
foreach name [dict keys $hold_pins] {
  set pin [get_pins $name]
  set setup_paths [find_timing_paths -path_delay max -corner slow -to $pin]
  if {[llength $setup_paths] == 0} {
    puts "hold endpoint $name left to the repair, no setup path"
    continue
  }
  set setup_slack inf
  foreach path $setup_paths {
    set setup_slack [expr {min($setup_slack, [get_property $path slack])}]
  }
  if {$setup_slack < 1.0} {
    puts "hold endpoint $name left to the repair, setup slack [format %.3f $setup_slack] ns"
    continue
  }
  insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin \
    -buffer_name hold_delay_${output}_$delayed -net_name hold_delay_net_${output}_$delayed
  incr delayed
}
puts "delay cells at hold endpoints: $delayed of [dict size $hold_pins]"

# Repair slew, capacitance, setup and hold
# Every other wire is kept, so the margins cover the estimates of the new nets:
# 10% of slew and capacitance and 0.05 ns of setup. A second round repairs
# what the first round's wires leave.
# A buffer below drive 4 or a delay cell that the design repair puts on a
# routed net is timed on estimates that its routed wires can far exceed. In
# run eco-5 an sg13g2_buf_1 on a net of 0.197 pF routed cost 0.97 ns, and all
# 315 slow-corner setup misses ran through it, so the design repair uses
# neither.
set diodes [set_aside_diodes]

# Read the extracted wires again
# The diodes leave their nets' parasitics stale, and in a round that has put no
# delay cell in before it the design repair then stops on them with EST-0104
# (run mend-1, second round). The SPEF names the diodes' pins, and the reader
# warns about each.
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build_dir/${input}_$corner.spef
}

set_dont_use [get_lib_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd*}]
repair_design -slew_margin 10 -cap_margin 10 -verbose
unset_dont_use [get_lib_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd*}]
restore_diodes $diodes
repair_timing -setup -setup_margin 0.05 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
report_run_time "repair" $start

# Legalise only the new and resized cells
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr changed
  }
}
puts "cells added, resized or moved: $changed of [llength [$block getInsts]]"

# Route the changed nets
# A round that changed no cell keeps every wire and skips the detailed router.
global_route -end_incremental -congestion_report_file $build_dir/reports/${output}_congestion.rpt
if {$changed > 0} {
  detailed_route -output_drc $build_dir/reports/${output}_drc.rpt -droute_end_iter 30 \
    -drc_report_iter_step 5 -verbose 1
  report_run_time "routing" $start
}

# Repair antennas on the new wires
set rounds 0
while {[check_antennas] > 0 && $rounds < 6} {
  incr rounds
  repair_antennas sg13g2_antennanp -iterations 3
  detailed_route -output_drc $build_dir/reports/${output}_drc.rpt -droute_end_iter 30 -verbose 1
  report_run_time "antenna round $rounds" $start
}

# Fill the rows again
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose

global_connect
write_db $build_dir/$output.odb
report_run_time "ECO stage" $start
