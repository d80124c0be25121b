# Clock trees and timing repair

source [file dirname [info script]]/common.tcl
set start [clock milliseconds]
load_stage $build_dir/5_stitch.odb
set_dont_use [get_lib_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]
set block [ord::get_db_block]

# Take the macro and test clock pins off their nets
# The tree builder would give the memories and the test inputs of the clock
# muxes a tree of their own, balanced apart from the registers, so they join
# the register tree after it is built.
set macro_clock_pins {}
set test_clock_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[string match RM_IHPSG13_* $master] && [string match *CLK $pin]} {
      lappend macro_clock_pins [list $iterm [$net getName]]
      $iterm disconnect
    } elseif {[string match *_clock_mux.u_mux [$inst getName]] && $pin eq "A1"} {
      lappend test_clock_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "macro clock pins taken off: [llength $macro_clock_pins]"
puts "test clock pins taken off: [llength $test_clock_pins]"

# Build the trees
# Liberty's fanout limit of 8 binds the clock nets too, so leaf clusters hold
# at most 8 sinks and the trunk is buffered every 100 um.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -distance_between_buffers 100 \
  -repair_clock_nets -apply_ndr none
report_run_time "clock tree" $start

# Collect the nets of the tree below a net, and the sinks of its leaves
proc tree_nets {root} {
  set nets {}
  set sinks {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $nets $sinks]
}

# Give each macro a leaf buffer beside the nearest leaf of the register tree
# The new buffer shares that leaf's input net, so the macro is clocked with its
# neighbouring registers and every net stays within the fanout limit.
set groups [dict create]
foreach entry $macro_clock_pins {
  lassign $entry iterm root
  dict lappend groups "[[$iterm getInst] getName] $root" $iterm
}
set clock_buffer [[ord::get_db] findMaster sg13g2_buf_16]
set dbu [$block getDbUnitsPerMicron]
set count 0
dict for {key iterms} $groups {
  lassign $key name root
  lassign [tree_nets [$block findNet $root]] nets sinks
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set best ""
  set best_distance inf
  foreach net $nets {
    set driver [[$net getFirstOutput] getInst]
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      continue
    }
    set parent [[$driver findITerm A] getNet]
    if {[llength [$parent getITerms]] >= 9} {
      continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] eq "CORE"
          && ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set leaf 1
        break
      }
    }
    if {!$leaf} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $parent
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of $root has room beside it for the clock of $name"
  }

  # Place the buffer in front of the clock pins
  set box [[lindex $iterms 0] getInst]
  set box [$box getBBox]
  if {$y < ([$box yMin] + [$box yMax]) / 2} {
    set buffer_y [expr {[$box yMin] - 14 * $dbu}]
  } else {
    set buffer_y [expr {[$box yMax] + 12 * $dbu}]
  }
  incr count
  set buffer [odb::dbInst_create $block $clock_buffer clkbuf_macro_$count]
  set net [odb::dbNet_create $block clknet_macro_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation $x $buffer_y
  $buffer setPlacementStatus PLACED
  puts [format "  %-40s on a leaf buffer beside %s, %.0f um from the pins" $name \
    [$best getName] [expr {$best_distance / double($dbu)}]]
}

# Time the built tree
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# Find the mean arrival at a list of pins
proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$total / $count}]
}
proc pin_of {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Hang each clock mux's test input on the core tree
# In test mode clk_core reaches the bus and SPI registers through the muxes and
# their own trees. Each test input joins the core tree where its arrival, plus
# the mux and the tree below it, meets the core registers' mean arrival, so
# that test-mode paths between the domains see little skew.
# Hold the select while measuring, so that only clock edges reach the muxes.
set_case_analysis 0 [get_ports test_mode]
set core_root [$block findNet [lindex $test_clock_pins 0 1]]
lassign [tree_nets $core_root] core_nets core_sinks
set core_arrival [mean_arrival [lmap iterm $core_sinks {pin_of $iterm}]]
puts [format "core registers: mean clock arrival %.3f ns" $core_arrival]
foreach entry $test_clock_pins {
  lassign $entry iterm root
  set mux [$iterm getInst]
  set output [[$mux findITerm X] getNet]
  lassign [tree_nets $output] branch_nets branch_sinks
  set branch_pins [lmap sink $branch_sinks {pin_of $sink}]
  set functional [get_property [sta::find_pin [$mux getName]/A0] arrival_max_rise]
  set below [expr {[mean_arrival $branch_pins] - $functional}]
  set target [expr {$core_arrival - $below}]
  lassign [$mux getLocation] x y
  set best ""
  set best_score inf
  foreach net $core_nets {
    if {[llength [$net getITerms]] >= 9} {
      continue
    }
    set driver [$net getFirstOutput]
    set arrival [get_property [pin_of $driver] arrival_max_rise]
    set distance inf
    foreach load [$net getITerms] {
      lassign [$load getAvgXY] found load_x load_y
      set distance [expr {min($distance, abs($load_x - $x) + abs($load_y - $y))}]
    }
    # Score the arrival error, with 0.1 ns for every 200 um of new wire.
    set score [expr {abs($arrival - $target) + 0.1 * $distance / (200.0 * $dbu)}]
    if {$score < $best_score} {
      set best $net
      set best_score $score
      set best_arrival $arrival
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "  %-45s on %s: arrival %.3f ns for a target of %.3f, %.0f um away" [$mux getName] \
    [$best getName] $best_arrival $target [expr {$best_distance / double($dbu)}]]
}

unset_case_analysis [get_ports test_mode]

# Legalise the tree buffers
detailed_placement
report_run_time "legalisation" $start

# Time the ports against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $flow_dir/rc.tcl
estimate_parasitics -placement
foreach corner $corners {
  puts [format "after the tree, %s corner: setup %.3f ns, hold %.3f ns" $corner \
    [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}

# Leave the output bus out of the repair
# With both corners loaded the forwarded clock's latency mixes them, so the
# bus is judged one corner at a time in the stage reports.
set output_bus [get_ports {ob_data[*] ob_valid ob_eoc}]
set_false_path -to $output_bus

# Repair setup, then hold at both corners
# Setup reads about 0.6 ns worse at global route than here, so it is repaired
# with margin. The margin for hold covers the change from estimated to routed
# wires.
repair_timing -setup -setup_margin 0.2 -verbose
report_run_time "setup repair" $start
repair_timing -hold -hold_margin 0.06 -verbose
report_run_time "hold repair" $start


# Legalise
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
foreach corner $corners {
  puts [format "after repair, %s corner: setup %.3f ns, hold %.3f ns" $corner \
    [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
report_run_time "clock tree stage" $start

global_connect
write_db $build_dir/6_cts.odb
