# Clock trees of the stitched design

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

# Take the output bus launch flops and the ob_clk inverter off their net
# They get a branch of their own after the tree is built.
set output_bus_sinks {}
foreach inst [$block getInsts] {
  if {[regexp {^u_core/u_output_port\.bus_(data|valid|end_of_column)} [$inst getName]]
      && [[$inst getMaster] isSequential]} {
    lappend output_bus_sinks [$inst findITerm CLK]
  }
}
if {[llength $output_bus_sinks] != 18} {
  error "found [llength $output_bus_sinks] output bus launch flops, not 18"
}
set forward_pad [[$block findInst u_pad_ob_clk] findITerm c2p]
set forward_net [$forward_pad getNet]
set inverter [[$forward_net getFirstOutput] getInst]
if {![string match sg13g2_inv_* [[$inverter getMaster] getName]]} {
  error "ob_clk is driven by [[$inverter getMaster] getName], not an inverter"
}
lassign [$forward_pad getAvgXY] found pad_x pad_y
$inverter setLocation $pad_x [expr {[[$block getCoreArea] yMin] + 2 * 3780}]
$inverter setPlacementStatus PLACED
lappend output_bus_sinks [$inverter findITerm A]
set output_bus_root [[lindex $output_bus_sinks end] getNet]
foreach iterm $output_bus_sinks {
  $iterm disconnect
}
puts "output bus clock pins taken off: [llength $output_bus_sinks]"

# Build the trees
# Liberty's fanout limit of 8 binds the clock nets too, so leaf clusters hold
# at most 8 sinks, each driven by an sg13g2_buf_4. The root and the tree
# levels take the buffers and spacing of flow/config.mk (Band rotator
# specification, section Speed grade). The repair of clock nets gives the long
# pad nets sg13g2_buf_16. Dummy loads, which even out the loads of a level with
# more buffers, are left out.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf $::env(CTS_ROOT_BUFFER) \
  -tree_buf $::env(CTS_TREE_BUFFER) -sink_clustering_buffer sg13g2_buf_4 -dont_use_dummy_load \
  -repair_clock_nets -apply_ndr none
report_run_time "clock tree" $start

# Collect the nets of the tree below a net, and the sinks of its leaves
# The walk passes each clock gate from CLK to GCLK, so that the registers
# behind a gate count among the sinks, and lists apart the sinks above every
# gate. Only the nets above every gate are listed, since a branch hung on a
# gated net would stop with its enable.
proc is_clock_gate {inst} {
  return [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
}

proc tree_nets {root} {
  set nets {}
  set sinks {}
  set free_sinks {}
  set queue [list [list $root 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net gated
    set queue [lrange $queue 1 end]
    if {!$gated} {
      lappend nets $net
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [is_clock_gate $inst]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {$gated || [is_clock_gate $inst]}]]
        }
      } else {
        lappend sinks $iterm
        if {!$gated} {
          lappend free_sinks $iterm
        }
      }
    }
  }
  return [list $nets $sinks $free_sinks]
}

# Find the capture gates among the skew groups
source $flow_dir/skew_groups.tcl
set capture_gates [lindex [lsearch -inline -exact -index 0 $skew_groups capture] 1]
if {$capture_gates eq ""} {
  error "no skew group named capture in $flow_dir/skew_groups.tcl"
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
          && ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]
          && ![is_clock_gate [$iterm getInst]]} {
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

  # Clock the macro's capture registers from the macro's own buffer
  # A capture gate hung at the domain's mean clocked the edge macros' capture
  # registers up to 1.1 ns before their macro, whose leaf at the far corners
  # arrives late, and left the read paths 0.06 to 0.25 ns of the 1.3 to 1.5 ns
  # that release 1.0 had (run cts-17). On the macro's buffer the registers
  # follow the macro by the gate and one leaf.
  set wrapper [string range $name 0 [string last / $name]-1]
  foreach inst [$block getInsts] {
    if {[is_clock_gate $inst] && [string match $wrapper/* [$inst getName]]
        && [string match $capture_gates [$inst getName]]} {
      set gate_clock [$inst findITerm CLK]
      $gate_clock disconnect
      $gate_clock connect $net
      puts "    capture gate [$inst getName] on [$net getName]"
    }
  }
  puts [format "  %-40s on a leaf buffer beside %s, %.0f um from the pins" $name \
    [$best getName] [expr {$best_distance / double($dbu)}]]
}

# Give the output bus its own branch at the root
# The launch flops and the ob_clk pad driver share every buffer but their leaf,
# so only a leaf's delay lies between the data and the forwarded clock (Band
# rotator specification, section Output bus window). Three leaves in pad order
# hold the 18 flops and the pad within the fanout limit.
set sorted [lsort -command {apply {{a b} {
  expr {[lindex [$a getAvgXY] 1] < [lindex [$b getAvgXY] 1] ? -1 : 1}
}}} $output_bus_sinks]
set row_y [expr {[[$block getCoreArea] yMin] + 3780}]
set output_bus_driver [odb::dbInst_create $block $clock_buffer clkbuf_output_bus]
set trunk [odb::dbNet_create $block clknet_output_bus]
$trunk setSigType CLOCK
[$output_bus_driver findITerm A] connect $output_bus_root
[$output_bus_driver findITerm X] connect $trunk
set leaf_size [expr {int(ceil([llength $sorted] / 3.0))}]
set centres {}
for {set leaf 0} {$leaf < 3} {incr leaf} {
  set group [lrange $sorted [expr {$leaf * $leaf_size}] [expr {($leaf + 1) * $leaf_size - 1}]]
  set buffer [odb::dbInst_create $block $clock_buffer clkbuf_output_bus_$leaf]
  set net [odb::dbNet_create $block clknet_output_bus_$leaf]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $trunk
  [$buffer findITerm X] connect $net
  set total 0
  foreach iterm $group {
    $iterm connect $net
    incr total [lindex [$iterm getAvgXY] 1]
  }
  set x [expr {$total / [llength $group]}]
  lappend centres $x
  $buffer setLocation $x $row_y
  $buffer setPlacementStatus PLACED
  puts [format "  output bus leaf %d: %d sinks about x %.0f um" $leaf [llength $group] [expr {$x / double($dbu)}]]
}
$output_bus_driver setLocation [lindex $centres 1] [expr {$row_y + 3780}]
$output_bus_driver setPlacementStatus PLACED

# Delay the forwarded clock
# The receiver captures half a period after the launch, which is more than the
# bus needs, so ob_clk is delayed against the data (Band rotator specification,
# section Output bus window). With the input pad's slower falling edge, three
# delay cells and two buffers met the window at both corners after the tree
# but for 0.08 ns of setup at the slow corner (run cts-5), which the small
# buffer adds.
# The cells stand beside the pad, and repair leaves them alone.
set forward_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_buf_1
  sg13g2_buf_4}
lassign [$forward_pad getAvgXY] found pad_x pad_y
$forward_pad disconnect
set net $forward_net
set index 0
foreach cell $forward_cells {
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clkdly_output_bus_$index]
  set next [odb::dbNet_create $block clknet_output_bus_delay_$index]
  $next setSigType CLOCK
  [$delay findITerm A] connect $net
  [$delay findITerm X] connect $next
  $delay setLocation [expr {$pad_x + ($index - 2) * 6000}] [expr {$row_y + 3 * 3780}]
  $delay setPlacementStatus PLACED

  # Tie the supplies first, since global_connect passes over a cell marked do
  # not touch, and run signoff-5 found these cells' supply pins on no net.
  [$delay findITerm VDD] connect [$block findNet VDD]
  [$delay findITerm VSS] connect [$block findNet VSS]
  $delay setDoNotTouch 1
  set net $next
  incr index
}
$forward_pad connect $net
foreach net [$block getNets] {
  if {[string match clknet_output_bus_delay_* [$net getName]] || $net eq $forward_net} {
    $net setDoNotTouch 1
  }
}
puts "forwarded clock delayed by [llength $forward_cells] cells: $forward_cells"

# Move registers off the trunk nets
# A register on an inner net of a tree is clocked a level early,
# and its long trunk wire gave one clock pin 158 ps of slew at the typical
# corner (run signoff-4). Each moves to the nearest leaf below its own trunk
# net that has room, so that it keeps its clock. The search for leaves stops
# at clock gates, since a register moved behind a gate would take its enable;
# a register on a trunk behind a gate moves to a leaf of that gate.
proc leaves_below {net depth} {
  set leaves {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      incr buffers
      set output [[$inst findITerm X] getNet]
      if {$depth > 0 && $output ne "NULL"} {
        lappend leaves {*}[leaves_below $output [expr {$depth - 1}]]
      }
    }
  }
  if {$buffers == 0 && ![regexp {^clknet_(output_bus|macro)} [$net getName]]} {
    lappend leaves $net
  }
  return $leaves
}

# Give a register far from every leaf a leaf buffer of its own
# In run signoff-5 a register on a trunk net 284 um from the trunk's driver,
# across the lower bucket table, had 182 ps of clock slew at the typical
# corner. The buffer stands beside the register, so only the trunk wire
# reaches its input.
set own_leaves 0
proc give_own_leaf {iterm trunk} {
  global block own_leaves
  incr own_leaves
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] clkbuf_own_leaf_$own_leaves]
  set leaf [odb::dbNet_create $block clknet_own_leaf_$own_leaves]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $trunk
  [$buffer findITerm X] connect $leaf
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  $iterm disconnect
  $iterm connect $leaf
  $buffer setLocation {*}[[$iterm getInst] getLocation]
  $buffer setPlacementStatus PLACED
  puts "  [[$iterm getInst] getName] stays on trunk [$trunk getName] behind its own leaf buffer"
}

set trunk_sinks {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
    continue
  }
  set buffers 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_buf_* [$master getName]]} {
      incr buffers
    } elseif {[$master isSequential] && [$master getType] eq "CORE" && ![is_clock_gate [$iterm getInst]]} {
      lappend registers $iterm
    }
  }
  # Leaf nets carry the tree builder's wire repeaters, which are no trunk.
  if {$buffers == 0 || [string match *leaf* [$net getName]]} {
    continue
  }
  set leaves [leaves_below $net 2]
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance inf
    foreach leaf $leaves {
      if {[llength [$leaf getITerms]] >= 9} {
        continue
      }
      lassign [[$leaf getFirstOutput] getAvgXY] found leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq "" || $best_distance > 100 * $dbu} {
      give_own_leaf $iterm $net
      continue
    }
    $iterm disconnect
    $iterm connect $best
    lappend trunk_sinks $iterm
    puts [format "  %-60s off trunk %s, on %s %.0f um away" [[$iterm getInst] getName] [$net getName] \
      [$best getName] [expr {$best_distance / double($dbu)}]]
  }
}
puts "registers moved off trunk nets: [llength $trunk_sinks], given their own leaf buffer: $own_leaves"

# Give the registers far from their leaf buffer a branch of their own
# The trees below small clock gates have no sink clusters, and their leaves can
# reach registers far from the others: in run cts-9 one at 455 um had an edge
# of 155 ps at the typical corner, and its leaf's other registers 137 ps, and
# in run cts-13 single buffers beside the driver still gave 140 ps at the end
# of 520 um. The registers of a leaf over 300 um from its driver now take two
# buffers: one beside the driver, so that the leaf keeps a short wire, and one
# beside the registers, which drives them. Registers up to 300 um away keep
# their leaf, whose edges stay near 110 ps, so that the input bus capture flops
# keep one level. The output bus leaves are left alone.
set far_groups {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || $driver eq "NULL"
      || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]
      || [regexp {^clknet_(output_bus|macro|own_leaf)} [$net getName]]} {
    continue
  }
  set buffers 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [is_clock_gate $inst]} {
      incr buffers
    } elseif {[[$inst getMaster] isSequential] && [[$inst getMaster] getType] eq "CORE"} {
      lappend registers $iterm
    }
  }
  if {$buffers > 0} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > 300 * $dbu} {
      lappend far $iterm
    }
  }
  # Split the far registers into groups that lie together
  # In run grade-5 two far registers of one leaf lay 580 um apart, and the one
  # buffer between them gave each an edge of 246 ps at the typical corner.
  set groups {}
  foreach iterm [lsort -command {apply {{a b} {
    expr {[lindex [$a getAvgXY] 1] < [lindex [$b getAvgXY] 1] ? -1 : 1}
  }}} $far] {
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
    lappend far_groups [list $net [$driver getInst] $group]
  }
}

set far_registers 0
set far_branch 0
foreach group $far_groups {
  lassign $group net driver registers
  incr far_branch
  set sum_x 0
  set sum_y 0
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $registers]
  set input $net
  foreach {end place} [list 0 [$driver getLocation] 1 [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]] {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] clkbuf_far_${far_branch}_$end]
    set output [odb::dbNet_create $block clknet_far_${far_branch}_$end]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
    set input $output
  }
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $input
  }
  incr far_registers $count
  puts [format "  %d registers of %s on a branch of their own" $count [$net getName]]
}
puts "registers over 300 um from their leaf buffer, on branches of their own: $far_registers"

# Time the built tree
# Hold the select while measuring, so that only clock edges reach the muxes.
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]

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

# Hang each clock gate where its branch meets its domain's free registers
# The tree builder puts a domain's gates on a tree of their own, and in run
# cts-9 left the registers behind them 0.3 ns later than the free ones on
# average at the slow corner, from 0.4 ns earlier to 1.5 ns later by gate:
# the more registers behind a gate, the later. Each gate's clock input moves
# to the free net of its domain whose arrival, plus the gate and the tree below
# it, meets the mean arrival of the domain's free registers, as the test clocks
# do below. A gate behind another gate stays where it is. Buffers left without
# a load are then removed.
proc clock_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      return ""
    }
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc register_pins {iterms} {
  set pins {}
  foreach iterm $iterms {
    set master [[$iterm getInst] getMaster]
    if {[$master getType] eq "CORE" && [$master isSequential]} {
      lappend pins [pin_of $iterm]
    }
  }
  return $pins
}

set gates_by_root [dict create]
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ne ""} {
      dict lappend gates_by_root [$root getName] $inst
    }
  }
}
dict for {root_name gates} $gates_by_root {
  lassign [tree_nets [$block findNet $root_name]] nets sinks free_sinks
  set free_arrival [mean_arrival [register_pins $free_sinks]]

  # Note each candidate net's arrival and pin places
  set candidates {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]
        || [regexp {^clknet_(output_bus|macro)} [$net getName]]} {
      continue
    }
    set points {}
    foreach iterm [$net getITerms] {
      lappend points [lrange [$iterm getAvgXY] 1 2]
    }
    lappend candidates [list $net [get_property [pin_of $driver] arrival_max_rise] $points]
  }

  set gated_before {}
  foreach gate $gates {
    set clock_pin [$gate findITerm CLK]
    if {[string match clknet_macro_* [[$clock_pin getNet] getName]]} {
      continue
    }
    set branch_pins [register_pins [lindex [tree_nets [[$gate findITerm GCLK] getNet]] 1]]
    if {[llength $branch_pins] == 0} {
      continue
    }
    lappend gated_before {*}$branch_pins
    set below [expr {[mean_arrival $branch_pins] - [get_property [pin_of $clock_pin] arrival_max_rise]}]
    set target [expr {$free_arrival - $below}]
    lassign [$clock_pin getAvgXY] found x y
    set current [$clock_pin getNet]
    set best ""
    set best_score inf
    foreach candidate $candidates {
      lassign $candidate net arrival points
      set room [expr {$net eq $current ? 10 : 9}]
      if {[llength [$net getITerms]] >= $room} {
        continue
      }
      set distance inf
      foreach point $points {
        set distance [expr {min($distance, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
      }
      # Score the arrival error, with 0.1 ns for every 200 um of new wire.
      set score [expr {abs($arrival - $target) + 0.1 * $distance / (200.0 * $dbu)}]
      if {$score < $best_score} {
        set best $net
        set best_score $score
        set best_arrival $arrival
      }
    }
    if {$best ne $current} {
      $clock_pin disconnect
      $clock_pin connect $best
    }
  }
  puts [format "gates of %s: %d on its free nets for a branch arrival of %.3f ns, gated registers before at %.3f ns" \
    $root_name [llength $gates] $free_arrival [mean_arrival $gated_before]]
}

# Remove the buffers left without a load
set removed 0
while {1} {
  set unloaded {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst getFirstOutput] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || [llength [$output getBTerms]] > 0} {
      continue
    }
    set loads 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      lappend unloaded [list $inst $output]
    }
  }
  if {[llength $unloaded] == 0} {
    break
  }
  foreach entry $unloaded {
    lassign $entry inst output
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
}
puts "clock buffers left without a load and removed: $removed"
estimate_parasitics -placement

# Hang each clock mux's test input on the core tree
# In test mode clk_core reaches the bus and SPI registers through the muxes and
# their own trees. Each test input joins the core tree where its arrival, plus
# the mux and the tree below it, meets the core registers' mean arrival, so
# that test-mode paths between the domains see little skew.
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

# Hang the output bus branch where its flops meet the domain's mean arrival
# Sign-off holds registers on port paths near their clock's mean arrival
# (0.5 ns in the functional modes of this design, with its macros), so the
# branch joins the output bus tree where its own delay added to the join's
# arrival gives that mean.
lassign [tree_nets $output_bus_root] bus_nets bus_sinks
set branch_pins [lmap iterm [lrange $output_bus_sinks 0 end-1] {pin_of $iterm}]
set domain_pins {}
foreach iterm $bus_sinks {
  if {[lsearch -exact $output_bus_sinks $iterm] < 0 && [[[$iterm getInst] getMaster] isSequential]} {
    lappend domain_pins [pin_of $iterm]
  }
}
set domain_arrival [mean_arrival $domain_pins]
set below [expr {[mean_arrival $branch_pins] - [get_property [pin_of [$output_bus_driver findITerm A]] arrival_max_rise]}]
set target [expr {$domain_arrival - $below}]
lassign [$output_bus_driver getLocation] x y
set best ""
set best_score inf
foreach net $bus_nets {
  set name [$net getName]
  if {[string match clknet_output_bus* $name] || [llength [$net getITerms]] >= 9} {
    continue
  }
  set arrival [get_property [pin_of [$net getFirstOutput]] arrival_max_rise]
  lassign [[$net getFirstOutput] getAvgXY] found net_x net_y
  set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
  set score [expr {abs($arrival - $target) + 0.1 * $distance / (200.0 * $dbu)}]
  if {$score < $best_score} {
    set best $net
    set best_score $score
    set best_arrival $arrival
    set best_distance $distance
  }
}
[$output_bus_driver findITerm A] disconnect
[$output_bus_driver findITerm A] connect $best
puts [format "output bus branch on %s: arrival %.3f ns for a target of %.3f (domain mean %.3f), %.0f um away" \
  [$best getName] $best_arrival $target $domain_arrival [expr {$best_distance / double($dbu)}]]

unset_case_analysis [get_ports test_mode]

# Split clock nets over the fanout limit
# With a root of sg13g2_buf_16 the tree builder gave the root of each capture
# gate's tree and of the geometry registers' tree 16 loads in run grade-5,
# against Liberty's limit of 8. Each such net keeps eight of its loads, in
# order along its longer side, and a buffer of the same cell beside its driver
# takes each further eight, so that no level is added. The new buffers load the
# driver's own net, which is split in turn when they take it over eight.
set split_nets 0
set splitting 1
while {$splitting} {
  set splitting 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || $driver eq "NULL"
        || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= 8} {
      continue
    }
    set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set loads [lsort -command [list apply {{axis a b} {
      expr {[lindex [$a getAvgXY] $axis] < [lindex [$b getAvgXY] $axis] ? -1 : 1}
    }} $axis] $loads]
    set driver_inst [$driver getInst]
    set parent [[$driver_inst findITerm A] getNet]
    incr split_nets
    set splitting 1
    set part 0
    for {set first 8} {$first < [llength $loads]} {incr first 8} {
      incr part
      set buffer [odb::dbInst_create $block [$driver_inst getMaster] clkbuf_split_${split_nets}_$part]
      set output [odb::dbNet_create $block clknet_split_${split_nets}_$part]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm X] connect $output
      [$buffer findITerm VDD] connect [$block findNet VDD]
      [$buffer findITerm VSS] connect [$block findNet VSS]
      $buffer setLocation {*}[$driver_inst getLocation]
      $buffer setPlacementStatus PLACED
      foreach iterm [lrange $loads $first [expr {$first + 7}]] {
        $iterm disconnect
        $iterm connect $output
      }
    }
    set parent_loads 0
    foreach iterm [$parent getITerms] {
      if {[$iterm isInputSignal]} {
        incr parent_loads
      }
    }
    puts [format "  %s split from %d loads into %d nets, its driver's net now %d loads" \
      [$net getName] [llength $loads] [expr {$part + 1}] $parent_loads]
    set parent_driver [$parent getFirstOutput]
    if {$parent_loads > 8 && ($parent_driver eq "NULL"
        || ![string match sg13g2_buf_* [[[$parent_driver getInst] getMaster] getName]])} {
      error "splitting [$net getName] gave its driver's net [$parent getName] $parent_loads loads, and no buffer drives it"
    }
  }
}
puts "clock nets over the fanout limit, split: $split_nets"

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

