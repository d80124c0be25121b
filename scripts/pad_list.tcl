# Pad list and bond plan from the final database

source [file dirname [info script]]/load_final.tcl
set output_dir $::env(PAD_LIST_DIR)
file mkdir $output_dir
read_db $build_dir/final.odb
if {[info exists ::env(PAD_LIST_CHANGES)]} {
  puts "pad list: applying $::env(PAD_LIST_CHANGES)"
  source $::env(PAD_LIST_CHANGES)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# Read the pad order from the specification
# The table Pad order, under Floorplan, Pad ring, gives each edge's pads in
# order. Its first row is the header.
set spec_file $project_root/doc/spec.rst
set source [open $spec_file]
set spec_lines [split [read $source] "\n"]
close $source
set start [lsearch -regexp $spec_lines {^\.\. list-table:: Pad order\s*$}]
if {$start < 0} {
  error "no table Pad order in $spec_file"
}
set rows {}
foreach line [lrange $spec_lines [expr {$start + 1}] end] {
  if {[regexp {^\S} $line]} {
    break
  }
  if {[regexp {^\s*\* - (.*)$} $line -> text]} {
    lappend rows [list $text]
  } elseif {[regexp {^\s*- (.*)$} $line -> text]} {
    set row [lindex $rows end]
    lset rows end [concat $row [list $text]]
  } elseif {[regexp {^\s+(\S.*)$} $line -> text] && [llength $rows] > 0} {
    set row [lindex $rows end]
    lset row end "[lindex $row end] $text"
    lset rows end $row
  }
}
set counts {one 1 two 2 three 3 four 4 five 5}
set spec_order [dict create]
foreach row [lrange $rows 1 end] {
  lassign $row edge count order
  if {![regexp {^(South|West|North|East), (west to east|south to north)$} $edge -> side direction]} {
    error "unread edge in the table Pad order: $edge"
  }
  set side [string tolower $side]
  set expected {}
  foreach item [split $order ","] {
    set item [string trim $item]
    if {[regexp {^``([a-z_]+)\[(\d+)\]`` to ``([a-z_]+)\[(\d+)\]``$} $item -> bus first - last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend expected "$bus\[$bit\]"
      }
    } elseif {[regexp {^``([a-z_]+(\[\d+\])?)``$} $item -> name]} {
      lappend expected $name
    } elseif {[regexp -nocase {^(?:(one|two|three|four|five) )?(I/O|core) pairs?$} $item -> number kind]} {
      set number [expr {$number eq "" ? 1 : [dict get $counts [string tolower $number]]}]
      for {set i 0} {$i < $number} {incr i} {
        lappend expected [expr {$kind eq "core" ? "core pair" : "I/O pair"}]
      }
    } else {
      error "unread item in the table Pad order, $edge: $item"
    }
  }
  set pad_count 0
  foreach item $expected {
    incr pad_count [expr {[string match "* pair" $item] ? 2 : 1}]
  }
  if {$pad_count != $count} {
    error "the table Pad order gives $count pads for $edge, but its order holds $pad_count"
  }
  dict set spec_order $side [list $direction $expected]
}
puts "pad list: read the specification's pad order for [join [dict keys $spec_order] {, }]"

# Describe each pad cell and its bond pad
set die [$block getDieArea]
set supply_kinds {
  sg13g2_IOPadVdd {VDD {core supply}} sg13g2_IOPadVss {VSS {core ground}}
  sg13g2_IOPadIOVdd {IOVDD {I/O supply}} sg13g2_IOPadIOVss {IOVSS {I/O ground}}
}
set pads [dict create]
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $cell]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
  set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]

  # Find the bond pad and the net that it carries
  set bond [$block findInst IO_BOND_[$inst getName]]
  if {$bond eq "NULL"} {
    fail "$name has no bond pad"
    continue
  }
  set bond_nets [lmap iterm [$bond getITerms] {expr {[$iterm getNet] eq "NULL" ? [continue] : [[$iterm getNet] getName]}}]
  set bond_box [$bond getBBox]
  set bond_x [expr {([$bond_box xMin] + [$bond_box xMax]) / 2.0 / $dbu}]
  set bond_y [expr {([$bond_box yMin] + [$bond_box yMax]) / 2.0 / $dbu}]
  if {[dict exists $supply_kinds $cell]} {
    lassign [dict get $supply_kinds $cell] net kind
    set use "$net, $kind"
    set key $net
  } else {
    set pad_pin [$inst findITerm pad]
    if {$pad_pin eq "NULL" || [$pad_pin getNet] eq "NULL"} {
      fail "$name carries no port"
      continue
    }
    set net [[$pad_pin getNet] getName]
    set bterm [lindex [[$pad_pin getNet] getBTerms] 0]
    set use "$net, [string tolower [$bterm getIoType]]"
    set key $net
  }
  if {$bond_nets ne [list $net]} {
    fail "the bond pad of $name carries $bond_nets, not $net"
  }
  dict set pads $name [list $side $x $y $cell $use $key $bond_x $bond_y]
}

# Order each edge and compare it with the specification
set table {}
dict for {side spec} $spec_order {
  lassign $spec direction expected
  set members {}
  dict for {name pad} $pads {
    if {[lindex $pad 0] eq $side} {
      lappend members [list $name {*}$pad]
    }
  }
  set index [expr {$direction eq "west to east" ? 2 : 3}]
  set members [lsort -integer -index $index $members]
  set place 0
  set item_index 0
  while {$place < [llength $members] || $item_index < [llength $expected]} {
    set item [lindex $expected $item_index]
    set nets [lmap member [lrange $members $place [expr {$place + 1}]] {lindex $member 6}]
    if {$item eq ""} {
      fail "$side place [expr {$place + 1}] holds [lindex $nets 0], beyond the specification's [llength $expected] items"
      break
    }
    if {$place >= [llength $members]} {
      fail "$side has [llength $members] pads, too few for the specification's order ($item missing)"
      break
    }
    if {$item eq "I/O pair" || $item eq "core pair"} {
      set pair [expr {$item eq "I/O pair" ? {IOVDD IOVSS} : {VDD VSS}}]
      if {[lsort $nets] ne $pair} {
        fail "$side places [expr {$place + 1}] and [expr {$place + 2}] hold [join $nets { and }], the specification has an $item"
      }
      incr place 2
    } else {
      if {[lindex $nets 0] ne $item} {
        fail "$side place [expr {$place + 1}] holds [lindex $nets 0], the specification has $item"
      }
      incr place
    }
    incr item_index
  }
  set order 0
  foreach member $members {
    lassign $member name - - - cell use - bond_x bond_y
    lappend table [list $side [incr order] $name $cell $use $bond_x $bond_y]
  }
  puts "pad list: $side edge, [llength $members] pads, $direction"
}
if {[llength $table] != [dict size $pads]} {
  fail "[expr {[dict size $pads] - [llength $table]}] pads lie on no edge of the specification"
}

# Write a simple table, each column as wide as its widest entry
proc write_table {path header rows} {
  set widths [lmap title $header {string length $title}]
  foreach row $rows {
    set widths [lmap width $widths entry $row {expr {max($width, [string length $entry])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set file [open $path w]
  puts $file $rule
  puts $file [string trimright [join [lmap width $widths title $header {format "%-*s" $width $title}] "  "]]
  puts $file $rule
  foreach row $rows {
    puts $file [string trimright [join [lmap width $widths entry $row {format "%-*s" $width $entry}] "  "]]
  }
  puts $file $rule
  close $file
}

# Write the pad list, as plain text and for the integration notes
set text [open $output_dir/pad_list.txt w]
puts $text [format "%-6s %5s  %-24s %-20s %-24s %9s %9s" Side Order Instance Cell "Signal or supply" "x (um)" "y (um)"]
foreach row $table {
  puts $text [format "%-6s %5d  %-24s %-20s %-24s %9.2f %9.2f" {*}$row]
}
close $text
set rows [lmap row $table {
  lassign $row side order name cell use bond_x bond_y
  list [string totitle $side] $order "``$name``" "``$cell``" $use [format %.2f $bond_x] [format %.2f $bond_y]
}]
write_table $output_dir/pad_list.rst {Side Order Instance Cell {Signal or supply} {x (µm)} {y (µm)}} $rows

# Sum up the bond pads of each edge
# The pitch is the least distance between the centres of neighbouring bond
# pads along the edge.
set rows {}
foreach side {south west north east} {
  set centres {}
  foreach row $table {
    if {[lindex $row 0] eq $side} {
      lappend centres [expr {$side in {south north} ? [lindex $row 5] : [lindex $row 6]}]
    }
  }
  set pitch 1e9
  for {set i 1} {$i < [llength $centres]} {incr i} {
    set pitch [expr {min($pitch, [lindex $centres $i] - [lindex $centres [expr {$i - 1}]])}]
  }
  lappend rows [list [string totitle $side] [llength $centres] [format %.2f [lindex $centres 0]] \
    [format %.2f [lindex $centres end]] [format %.2f $pitch]]
  puts "pad list: $side bond pads from [format %.2f [lindex $centres 0]] to [format %.2f [lindex $centres end]] um, pitch at least [format %.2f $pitch] um"
}
write_table $output_dir/bond_plan.rst {Edge {Bond pads} {First centre (µm)} {Last centre (µm)} {Least pitch (µm)}} $rows
puts "pad list: [llength $table] pads written to $output_dir/pad_list.txt, pad_list.rst and bond_plan.rst"

if {$failures > 0} {
  error "the pad ring differs from the specification in $failures places"
}
puts "PASS: every edge of the pad ring follows the specification's order"
