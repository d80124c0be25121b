# Revision 1 netlist change on spare cells

set build_dir $::env(BUILD_DIR)
set start_database $::env(START_DATABASE)
read_db $start_database
set block [ord::get_db_block]

# Find an instance, a net or a pin, or stop
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc find_pin {inst_name pin_name} {
  set iterm [[find_inst $inst_name] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "no pin $pin_name on $inst_name"
  }
  return $iterm
}

# Record each net whose pins change
set changed_nets {}
proc note_changed {net} {
  global changed_nets
  set name [$net getName]
  if {[lsearch -exact $changed_nets $name] < 0} {
    lappend changed_nets $name
  }
}

# Move a spare's input from its tie net to a logic net
proc connect_input {inst_name pin_name net_name} {
  set iterm [find_pin $inst_name $pin_name]
  set tie [$iterm getNet]
  if {$tie eq "NULL" || ![string match spare_*_low [$tie getName]]} {
    error "$inst_name/$pin_name is not on its cluster's tie-low net"
  }
  note_changed $tie
  $iterm disconnect
  set net [find_net $net_name]
  $iterm connect $net
  note_changed $net
  puts "revision: $inst_name/$pin_name moved from [$tie getName] to $net_name"
}

# Create a new net from a spare's output
proc create_net {name inst_name pin_name} {
  global block
  if {[$block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  set iterm [find_pin $inst_name $pin_name]
  if {[$iterm getNet] ne "NULL"} {
    error "$inst_name/$pin_name already drives [[$iterm getNet] getName]"
  }
  $iterm connect $net
  note_changed $net
  puts "revision: $inst_name/$pin_name drives new net $name"
  return $net
}

# Check the cells that the change takes
# Each must be an unused spare of the expected kind, with no output net.
set spares {
  spare_r06c07_nand2 sg13g2_nand2_1 Y
  spare_r06c08_nand2 sg13g2_nand2_1 Y
  spare_r06c08_nor2 sg13g2_nor2_1 Y
  spare_r06c09_nand2 sg13g2_nand2_1 Y
  spare_r06c09_mux2 sg13g2_mux2_1 X
}
foreach {name master output} $spares {
  set inst [find_inst $name]
  if {[[$inst getMaster] getName] ne $master} {
    error "$name is [[$inst getMaster] getName], not $master"
  }
  if {[[$inst findITerm $output] getNet] ne "NULL"} {
    error "$name is in use: its output drives [[[$inst findITerm $output] getNet] getName]"
  }
}

# Free the spares, their tie-low cells and nets for the change
# The placement stage marks every spare and tie net dont_touch. The marks are
# set again once the connections are made.
set held_cells {}
set tie_nets {}
foreach {name master output} $spares {
  set cluster [string range $name 0 [string last _ $name]-1]
  lappend held_cells $name
  if {[lsearch -exact $held_cells ${cluster}_tie_low] < 0} {
    lappend held_cells ${cluster}_tie_low
    lappend tie_nets ${cluster}_low
  }
}
foreach name $held_cells {
  [find_inst $name] setDoNotTouch 0
}
foreach name $tie_nets {
  [find_net $name] setDoNotTouch 0
}

# Decode address bits 6:4 and 1:0
# revision_decode is high when read address bits 6:4 and 1:0 are all zero.
# Each NAND2 takes inverted address bits, so its output is high when one of
# its bits is set.
# The SPI slave's inverters give bits 6:4, since the register bank's own
# decode of them, _0141_, already drives the eight loads that Liberty allows.
set bank u_core/u_register_bank
create_net $bank/revision_bits_5_4_set spare_r06c07_nand2 Y
connect_input spare_r06c07_nand2 A u_core/_364_
connect_input spare_r06c07_nand2 B u_core/_362_
create_net $bank/revision_bits_6_1_0_set spare_r06c08_nand2 Y
connect_input spare_r06c08_nand2 A u_core/_377_
connect_input spare_r06c08_nand2 B $bank/_0164_
create_net $bank/revision_decode spare_r06c08_nor2 Y
connect_input spare_r06c08_nor2 A $bank/revision_bits_5_4_set
connect_input spare_r06c08_nor2 B $bank/revision_bits_6_1_0_set

# Decode address bits 3:2
# revision_block_n is low when bits 3:2 are both one. No register lies at
# such an address, so the read multiplexer gives 0 there.
create_net $bank/revision_block_n spare_r06c09_nand2 Y
connect_input spare_r06c09_nand2 A {u_core/read_address\[2\]}
connect_input spare_r06c09_nand2 B {u_core/read_address\[3\]}

# Select REVISION bit 0 into read data bit 0
# The multiplexer passes the old bit 0 everywhere but at bits 3:2 = 11, where
# it passes the decode and so reads 1 at 0x0C alone.
set table_driver [find_pin $bank/_0677_ Y]
set read_data [find_net {u_core/read_data\[0\]}]
if {[$table_driver getNet] ne $read_data} {
  error "$bank/_0677_/Y does not drive u_core/read_data\[0\]"
}
$table_driver disconnect
note_changed $read_data
set table_net [odb::dbNet_create $block $bank/read_data_0_table]
$table_driver connect $table_net
note_changed $table_net
connect_input spare_r06c09_mux2 A0 $bank/revision_decode
connect_input spare_r06c09_mux2 A1 $bank/read_data_0_table
connect_input spare_r06c09_mux2 S $bank/revision_block_n
[find_pin spare_r06c09_mux2 X] connect $read_data
puts "revision: spare_r06c09_mux2/X drives u_core/read_data\[0\]"

# Route again the net over a spare's output
# In release 1.1 the Metal2 wire of _0166_ runs over the output pin of
# spare_r06c08_nand2, which then had no net, and leaves the router no access
# to it.
note_changed [find_net $bank/_0166_]

# Check the loads of every changed net
# Liberty allows a gate eight loads, and sign-off holds every net to that.
foreach name $changed_nets {
  set net [find_net $name]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  puts "revision: $name has $loads loads"
  if {$loads > 8} {
    error "$name would drive $loads loads, more than the eight that Liberty allows"
  }
}

foreach name $held_cells {
  [find_inst $name] setDoNotTouch 1
}
foreach name $tie_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}

# Take the wires off every changed net
foreach name $changed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net setWireOrdered 0
}
set list_file [open $build_dir/revision_nets.txt w]
puts $list_file [join $changed_nets \n]
close $list_file
puts "revision: [llength $changed_nets] nets changed: $changed_nets"

write_db $build_dir/revision_edit.odb
write_def $build_dir/revision_edit.def
