# Scan chain order from the database

source [file dirname [info script]]/load_final.tcl
set database $::env(SCAN_DATABASE)
set output $::env(SCAN_ORDER_FILE)
read_db $database
set block [ord::get_db_block]
set start [clock milliseconds]

# Find the pad cell that carries a port
proc port_pad {port} {
  global block
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  error "no pad cell on $port"
}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

# Follow a net through buffers and inverters to its scan loads
# A scan load is a flop's scan input, a lockup latch or a chain's output
# multiplexer. Each load comes with the number of inverters on its way.
proc scan_loads {net} {
  set loads {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inversions
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
        lappend loads [list flop $inst $inversions]
      } elseif {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
        lappend loads [list latch $inst $inversions]
      } elseif {[string match scan_out_mux_* [$inst getName]] && $pin eq "A1"} {
        lappend loads [list end $inst $inversions]
      } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master -> kind]} {
        set out [$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] [expr {$inversions + ($kind eq "inv")}]]
        }
      }
    }
  }
  return $loads
}

# Trace every chain from its scan input pad
set chains {}
set inverted 0
for {set chain 0} {$chain < 8} {incr chain} {
  set scan_in "ib_data\[$chain\]"
  set scan_out "ob_data\[$chain\]"
  set net [[[port_pad $scan_in] findITerm p2c] getNet]
  set flops {}
  set latches {}
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      error "chain $chain after [llength $flops] flops: [llength $loads] scan loads ([join [lmap load $loads {plain_name [lindex $load 1]}] {, }])"
    }
    lassign [lindex $loads 0] kind inst inversions
    if {$inversions % 2} {
      incr inverted
    }
    if {$kind eq "end"} {
      break
    }
    if {$kind eq "flop"} {
      lappend flops [plain_name $inst]
    } else {
      lappend latches [list [plain_name $inst] [llength $flops]]
    }
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      error "chain $chain: [plain_name $inst] drives nothing"
    }
  }

  # Check that the chain's end reaches its scan output pad
  set mux_out [[$inst findITerm X] getNet]
  set pad_in [[port_pad $scan_out] findITerm c2p]
  if {$mux_out eq "NULL" || [$pad_in getNet] ne $mux_out} {
    error "chain $chain ends in [plain_name $inst], which does not drive $scan_out"
  }
  lappend chains [list $chain $scan_in $scan_out $flops $latches]
  puts "scan order: chain $chain, $scan_in to $scan_out, [llength $flops] flops, [llength $latches] lockup latches"
}
if {$inverted > 0} {
  error "$inverted links of the chains pass through an odd number of inverters"
}

# Compare with the stitching stage's record
# The stage lists each chain's length and lockup latches, and its order file
# each flop and latch as it was stitched.
set report_dir $build_dir/reports
set source [open $report_dir/scan_chains.txt]
set stitched [dict create]
foreach line [lrange [split [string trim [read $source]] "\n"] 1 end] {
  if {![regexp {^(\d+)\s+(\S+)\s+(\S+)\s+(\d+)\s+(\d+)\s} $line -> chain scan_in scan_out length lockups]} {
    error "unread line in scan_chains.txt: $line"
  }
  dict set stitched $chain [list $scan_in $scan_out $length $lockups]
}
close $source
set source [open [expr {[info exists ::env(SCAN_ORDER_RECORD)] ? $::env(SCAN_ORDER_RECORD) : "$report_dir/scan_order.txt"}]]
set stitched_order [dict create]
foreach line [split [string trim [read $source]] "\n"] {
  if {![regexp {^(\d+) (flop|latch) (\S+)$} $line -> chain kind name]} {
    error "unread line in scan_order.txt: $line"
  }
  dict lappend stitched_order $chain [string map {\\ ""} $name]
}
close $source
if {[dict size $stitched] != [llength $chains]} {
  error "scan_chains.txt lists [dict size $stitched] chains, the database holds [llength $chains]"
}
foreach entry $chains {
  lassign $entry chain scan_in scan_out flops latches
  set traced [list $scan_in $scan_out [llength $flops] [llength $latches]]
  if {[dict get $stitched $chain] ne $traced} {
    error "chain $chain traces as $traced, scan_chains.txt gives [dict get $stitched $chain]"
  }
  set sequence $flops
  foreach latch [lreverse $latches] {
    lassign $latch name position
    set sequence [linsert $sequence $position $name]
  }
  if {[dict get $stitched_order $chain] ne $sequence} {
    error "chain $chain differs in order from scan_order.txt"
  }
}
puts "scan order: every chain's ends, length, lockup latches and order match scan_chains.txt and scan_order.txt"

# Write the order file
set file [open $output w]
puts $file "# Band rotator scan chain order"
puts $file "# Written by scripts/scan_order.tcl from [file tail $database]."
puts $file "# Flop lines give chain, position and instance name, one flop a line."
puts $file "# Position 1 takes the scan input; the last position drives the scan output."
puts $file "# Names are as in the Verilog netlist, where they are escaped identifiers."
puts $file "# A lockup latch follows the flop at the position given, or the scan input at 0."
puts $file "# No link of a chain is inverted."
foreach entry $chains {
  lassign $entry chain scan_in scan_out flops latches
  set latch_text [expr {[llength $latches] == 0 ? "none" : [join [lmap latch $latches {
    format "%s after %d" {*}$latch
  }] ", "]}]
  puts $file "# chain $chain scan_in $scan_in scan_out $scan_out length [llength $flops] lockup_latches $latch_text"
}
foreach entry $chains {
  lassign $entry chain - - flops
  set position 0
  foreach flop $flops {
    puts $file "$chain [incr position] $flop"
  }
}
close $file
puts [format "scan order: written to %s in %.1f s" $output [expr {([clock milliseconds] - $start) / 1000.0}]]
