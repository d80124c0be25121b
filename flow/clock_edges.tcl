# Clock edges of far registers on the routed database

source [file dirname [info script]]/common.tcl
set start [clock milliseconds]
set ::clock_tree_built 1

# Read the last ECO round and its extracted wires
set input $::env(CLOCK_INPUT)
set output $::env(CLOCK_OUTPUT)
load_stage $build_dir/$input.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

remove_fillers
global_route -start_incremental
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build_dir/${input}_$corner.spef
}

# Find the register clock pins with slow edges
# Sign-off holds register clock pins to 150 ps at the typical corner. In run
# mend-1 the parity fill's in_word[22] had 215 ps there and 0.304 ns here at the
# slow corner, in_word[25] failed at 0.253 ns and in_word[35] passed at
# 0.238 ns, so 0.2 ns at the slow corner leaves a margin. These registers hang
# on a level net of a small gate's tree, 190 to 300 um from its driver, which
# the clock tree stage's far-register branches, from 300 um, leave alone.
set slow_edge 0.2
set slow_nets [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {![$master isSequential] || [$master getType] ne "CORE"
      || [string match sg13g2_*lgcp_* [$master getName]]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew <= $slow_edge} {
    continue
  }
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    error "register clock pin [get_full_name $pin] has a slow-corner edge of [format %.3f $slew] ns, and no buffer drives its net"
  }
  puts [format "slow clock edge: %.3f ns at %s on %s" $slew [get_full_name $pin] [$net getName]]
  dict set slow_nets [$net getName] $net
}

# Note each cell's master and place before the change
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Give the far registers of those nets buffers beside them
# Every register of such a net over 100 um from its driver moves to a
# sg13g2_buf_4 at the middle of its group, and registers within 150 um of a
# group's first register share its buffer.
set branch 0
set moved 0
dict for {name net} $slow_nets {
  lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || ![$master isSequential] || [$master getType] ne "CORE"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > 100 * $dbu} {
      lappend far $iterm
    }
  }
  set groups {}
  foreach iterm $far {
    lassign [$iterm getAvgXY] found x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [[lindex $groups $index 0] getAvgXY] found first_x first_y
      if {abs($x - $first_x) + abs($y - $first_y) <= 150 * $dbu} {
        lset groups $index [concat [lindex $groups $index] [list $iterm]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $iterm]
    }
  }
  foreach group $groups {
    incr branch
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $group]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] clkbuf_edge_$branch]
    set branch_net [odb::dbNet_create $block clknet_edge_$branch]
    $branch_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch_net
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $buffer setPlacementStatus PLACED
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $branch_net
    }
    incr moved $count
    puts [format "  %d registers of %s on clknet_edge_%d" $count $name $branch]
  }
}
puts "registers with slow clock edges moved to buffers beside them: $moved, on $branch buffers"

# Legalise only the new cells
set kept {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the changed nets
global_route -end_incremental -congestion_report_file $build_dir/reports/${output}_congestion.rpt
if {$branch > 0} {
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
report_run_time "clock edge stage" $start
