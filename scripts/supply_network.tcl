# Supply network of one net

# Read the IR run's settings for this net
# The IR check writes its layer resistances, supply voltage, feed boxes and
# instance powers into its script, so the network below is the one it solved.
set net $::env(NET)
set ir_script $::env(IR_FOLDER)/$net.tcl
set out $::env(NETWORK_FOLDER)/$net.sp
set start [clock milliseconds]
set settings [open $ir_script]
set found {}
while {[gets $settings line] >= 0} {
  if {[regexp {^set ::so::(ohms|volts|sources|watts) } $line -> name]} {
    namespace eval ::ir {}
    eval [string map {::so:: ::ir::} $line]
    lappend found $name
  }
}
close $settings
foreach name {ohms volts sources watts} {
  if {$name ni $found} {
    error "$ir_script sets no $name"
  }
}

# Load the routed design
read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set supply [$block findNet $net]
if {$supply eq "NULL"} {
  error "no net $net"
}

# Apply the layer resistances and net voltages
dict for {layer ohms} $::ir::ohms {
  [$tech findLayer $layer] setResistance $ohms
}
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage $::ir::volts
  }
  if {[$other getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0
  }
}

# Set each instance's power
# Instances that the IR run lists no power for draw none, as in that run, and
# write_pg_spice needs a figure for every instance.
set powered 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $::ir::watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $::ir::watts $name]
    incr powered
  } else {
    psm::set_inst_power $inst [sta::cmd_scene] 0.0
  }
}
puts "supply network: $net, power set on $powered instances"

# Feed the net at the bond pads alone
# The net's own pins become plain wires, and one pin holds the feed boxes.
set wire [odb::dbSWire_create $supply ROUTED]
foreach port [$supply getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$supply getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $supply feed]
}
set pin [odb::dbBPin_create $port]
foreach source $::ir::sources {
  odb::dbBox_create $pin [$tech findLayer [lindex $source 0]] {*}[lindex $source 1]
}
$pin setPlacementStatus FIRM

# Solve once, then write the network
# write_pg_spice stops with map::at unless the net has been analysed first.
analyze_power_grid -net $net
write_pg_spice -net $net -corner [sta::cmd_scene] $out
puts [format "supply network: %s written to %s in %.1f s" $net $out [expr {([clock milliseconds] - $start) / 1000.0}]]
