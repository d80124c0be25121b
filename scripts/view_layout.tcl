# Abstract and netlist views of the chip

source [file dirname [info script]]/load_final.tcl
set views $build_dir/views
read_db $build_dir/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the bond pads and the ports that they carry
set bond_pads [dict create]
foreach inst [$block getInsts] {
  if {![string match bondpad_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set ports [lmap iterm [$inst getITerms] {
    expr {[$iterm getNet] eq "NULL" ? [continue] : [[lindex [[$iterm getNet] getBTerms] 0] getName]}
  }]
  if {[llength $ports] != 1} {
    error "bond pad [$inst getName] carries [llength $ports] ports"
  }
  dict set bond_pads "[$box xMin] [$box yMin] [$box xMax] [$box yMax]" [lindex $ports 0]
}
puts "abstract: [llength [$block getBTerms]] ports on [dict size $bond_pads] bond pads"

# Write the abstract
write_abstract_lef $views/rotator_raw.lef
set source [open $views/rotator_raw.lef]
set lines [split [read $source] "\n"]
close $source
file delete $views/rotator_raw.lef

# Read a rectangle in database units
proc rectangle {line} {
  global dbu
  if {![regexp {^\s*RECT\s+([-0-9. ]+);} $line -> numbers]} {
    error "unread shape: $line"
  }
  return [lmap value $numbers {expr {round($value * $dbu)}}]
}

# Cut one rectangle out of another
proc subtract {shape cut} {
  lassign $shape x0 y0 x1 y1
  lassign $cut a0 b0 a1 b1
  if {$a0 >= $x1 || $a1 <= $x0 || $b0 >= $y1 || $b1 <= $y0} {
    return [list $shape]
  }
  set pieces {}
  if {$b0 > $y0} {
    lappend pieces [list $x0 $y0 $x1 $b0]
  }
  if {$b1 < $y1} {
    lappend pieces [list $x0 $b1 $x1 $y1]
  }
  set y_low [expr {max($y0, $b0)}]
  set y_high [expr {min($y1, $b1)}]
  if {$a0 > $x0} {
    lappend pieces [list $x0 $y_low $a0 $y_high]
  }
  if {$a1 < $x1} {
    lappend pieces [list $a1 $y_low $x1 $y_high]
  }
  return $pieces
}

proc rectangle_line {shape} {
  global dbu
  return "     RECT  [join [lmap value $shape {format %g [expr {double($value) / $dbu}]}] " "] ;"
}

# Split the writer's view into header, pins and obstructions
# The writer gives the supply ports every core ring and grid wire on the top
# metals too. Those wires cannot be reached from outside, so they become
# obstructions, and every port keeps only its bond pads.
set header {}
set pins [dict create]
set pin_order {}
set obstructions [dict create]
set section header
foreach line $lines {
  if {[regexp {^\s*PIN (\S+)} $line -> pin]} {
    set section pin
    lappend pin_order $pin
    dict set pins $pin lines [list $line]
    dict set pins $pin ports {}
    continue
  }
  if {[regexp {^\s*OBS} $line]} {
    set section obstruction
    continue
  }
  if {[regexp {^\s*LAYER (\S+)} $line -> layer]} {
    continue
  }
  switch $section {
    header {
      lappend header $line
    }
    pin {
      if {[regexp {^\s*RECT} $line]} {
        set shape [rectangle $line]
        set key [join $shape " "]
        if {[dict exists $bond_pads $key] && [dict get $bond_pads $key] eq $pin} {
          dict set pins $pin ports [concat [dict get $pins $pin ports] [list [list $layer $shape]]]
        } else {
          dict lappend obstructions $layer $shape
        }
      } elseif {[regexp {^\s*(DIRECTION|USE|SHAPE)} $line]} {
        dict set pins $pin lines [concat [dict get $pins $pin lines] [list $line]]
      } elseif {![regexp {^\s*(PORT|END)} $line]} {
        error "unread line in pin $pin: $line"
      }
    }
    obstruction {
      if {[regexp {^\s*RECT} $line]} {
        dict lappend obstructions $layer [rectangle $line]
      } elseif {[regexp {^\s*END\s*$} $line]} {
        set section footer
        set footer {}
      } else {
        error "unread line in the obstructions: $line"
      }
    }
    footer {
      lappend footer $line
    }
  }
}

# Clear the obstructions off the bond pads
# The writer merges shapes into obstructions that cover the bond pads on
# their own layer, which would bar the pins.
set pin_shapes 0
dict for {pin data} $pins {
  foreach port [dict get $data ports] {
    lassign $port layer cut
    incr pin_shapes
    if {![dict exists $obstructions $layer]} {
      continue
    }
    set pieces {}
    foreach shape [dict get $obstructions $layer] {
      lappend pieces {*}[subtract $shape $cut]
    }
    dict set obstructions $layer $pieces
  }
}
if {$pin_shapes != [dict size $bond_pads]} {
  error "the abstract holds $pin_shapes pin shapes for [dict size $bond_pads] bond pads"
}

# Write the view
set target [open $views/rotator.lef w]
puts $target [join $header "\n"]
foreach pin $pin_order {
  set data [dict get $pins $pin]
  puts $target [join [dict get $data lines] "\n"]
  foreach port [dict get $data ports] {
    lassign $port layer shape
    puts $target "    PORT\n      LAYER $layer ;\n   [rectangle_line $shape]\n    END"
  }
  puts $target "  END $pin"
}
puts $target "  OBS"
set obstruction_count 0
dict for {layer shapes} $obstructions {
  puts $target "    LAYER $layer ;"
  foreach shape $shapes {
    puts $target [rectangle_line $shape]
    incr obstruction_count
  }
}
puts $target "  END"
puts -nonewline $target [join $footer "\n"]
close $target
puts "abstract: [llength $pin_order] pins on $pin_shapes bond pads, $obstruction_count obstructions on [dict size $obstructions] layers, written to $views/rotator.lef"

# Write the netlists
# The netlist without supply pins keeps every cell that the parasitics name,
# antenna diodes too, and leaves out corners, I/O fillers, bond pads and
# fill, which have no logic.
write_verilog -remove_cells {sg13g2_Corner sg13g2_Filler* bondpad_* sg13g2_fill_*} $views/rotator.v
write_verilog -include_pwr_gnd $views/rotator_power.v
puts "netlists: $views/rotator.v and $views/rotator_power.v"
