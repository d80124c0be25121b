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

# Put a diode beside each gate that the antenna rounds leave
# For a scan enable pin at the edge of the half-density band in front of a
# macro's pins, repair_antennas put each round's diode 20 to 40 um away in the
# crowded rows beyond, where the router joined it to the net only through
# Metal4, and six rounds left the pin as it was (run mend-2). Each gate that
# check_antennas still reports gets a diode on the nearest free site, the band
# included, fixed there, and its net is routed again. The detailed placer
# treats the band's half-density blockage as a full one, so a band that takes a
# diode becomes a soft blockage.
proc place_pin_diodes {report} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set width [$master getWidth]

  # Read the violating pins from the report
  set pins [dict create]
  set pin ""
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^Net: } $line]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[string match "*VIOLATED*" $line] && $pin ne ""} {
      dict set pins $pin 1
    }
  }
  close $file

  set count 0
  foreach name [dict keys $pins] {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      error "antenna report names pin $name, which is not in the design"
    }
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }

    # Collect the cells round the pin
    set reach 30000
    set boxes {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] > $pin_x - $reach - $width && [$box xMin] < $pin_x + $reach + $width &&
          [$box yMax] > $pin_y - $reach - 4000 && [$box yMin] < $pin_y + $reach + 4000} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }

    # Take the nearest free site
    set best ""
    set best_distance inf
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set row_y [$row_box yMin]
      if {abs($row_y - $pin_y) > $reach} {
        continue
      }
      set site_width [[$row getSite] getWidth]
      set row_x [$row_box xMin]
      set first [expr {max($row_x, $row_x + (($pin_x - $reach - $row_x) / $site_width) * $site_width)}]
      for {set x $first} {$x + $width <= [$row_box xMax] && $x <= $pin_x + $reach} {incr x $site_width} {
        set distance [expr {abs($x + $width / 2 - $pin_x) + abs($row_y + [$row_box dy] / 2 - $pin_y)}]
        if {$distance >= $best_distance} {
          continue
        }
        set free 1
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if {$x < $x1 && $x + $width > $x0 && $row_y < $y1 && $row_y + [$row_box dy] > $y0} {
            set free 0
            break
          }
        }
        if {$free} {
          set best [list $x $row_y [$row getOrient]]
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      error "no free site within [expr {$reach / 1000}] um of antenna pin $name"
    }

    # Place the diode and open its net
    lassign $best x y orient
    set index 0
    while {[$block findInst antenna_pin_$index] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $master antenna_pin_$index]
    $diode setOrient $orient
    $diode setLocation $x $y
    $diode setPlacementStatus FIRM
    [$diode findITerm A] connect $net
    set diode_box [$diode getBBox]
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {![$blockage isSoft] && [$box xMin] < [$diode_box xMax] && [$box xMax] > [$diode_box xMin]
          && [$box yMin] < [$diode_box yMax] && [$box yMax] > [$diode_box yMin]} {
        $blockage setSoft
        puts [format "blockage %.2f %.2f %.2f %.2f um made soft for the diode" [expr {[$box xMin] / 1000.0}] \
          [expr {[$box yMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts [format "antenna diode %s for %s at %.2f %.2f um" [$diode getName] $name [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    incr count
  }
  return $count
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
# The incremental global route drops the wires of every net whose pins
# changed, and setting the antenna diodes aside and back changes each net that
# has a diode (3,105 in run mend-2). A round that changed no cell therefore
# routes those nets again as well, and only a round that left every net with
# its wire skips the detailed router.
global_route -end_incremental -congestion_report_file $build_dir/reports/${output}_congestion.rpt
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "nets without wires after the global route: $unrouted"
if {$changed > 0 || $unrouted > 0} {
  detailed_route -output_drc $build_dir/reports/${output}_drc.rpt -droute_end_iter 30 \
    -drc_report_iter_step 5 -verbose 1
  report_run_time "routing" $start
}

# Repair antennas on the new wires
# The rounds stop once one leaves as many violations as the round before.
set rounds 0
set violations [check_antennas]
set previous inf
while {$violations > 0 && $violations < $previous && $rounds < 6} {
  incr rounds
  repair_antennas sg13g2_antennanp -iterations 3
  detailed_route -output_drc $build_dir/reports/${output}_drc.rpt -droute_end_iter 30 -verbose 1
  report_run_time "antenna round $rounds" $start
  set previous $violations
  set violations [check_antennas]
}

# Put a diode beside each gate that is left
set rounds 0
while {$violations > 0 && $rounds < 3} {
  incr rounds
  check_antennas -report_file $build_dir/reports/${output}_antenna_$rounds.rpt
  global_route -start_incremental
  place_pin_diodes $build_dir/reports/${output}_antenna_$rounds.rpt

  # Legalise again, so that the placer's own copy of the rows holds the diodes
  # Without this the filler placement put a filler over each diode.
  set kept {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/${output}_drc.rpt -droute_end_iter 30 -verbose 1
  report_run_time "pin diode round $rounds" $start
  set violations [check_antennas]
}
if {$violations > 0} {
  error "$violations nets still break the antenna rule after the pin diodes"
}

# Fill the rows again
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose

global_connect
write_db $build_dir/$output.odb
report_run_time "ECO stage" $start
