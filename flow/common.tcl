# Stage setup shared by the flow scripts

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(BUILD_DIR)
set corners {slow fast}

# Read the database with both corners and the constraints
proc load_stage {database {constraints ""}} {
  global platform_dir flow_dir corners
  define_corners {*}$corners
  foreach corner $corners {
    set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
    set libraries [concat $platform_dir/lib/sg13g2_stdcell_$suffix.lib \
      $::env(ADDITIONAL_[string toupper $corner]_LIBS)]
    foreach library $libraries {
      read_liberty -corner $corner $library
    }
  }
  read_db $database
  if {$constraints eq ""} {
    set constraints $::env(FLOW_SDC)
  }
  read_sdc $constraints
  source $flow_dir/rc.tcl
}

# Print a stage's run time
proc report_run_time {stage start} {
  puts [format "%s run time: %.1f s" $stage [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# Repair slew, capacitance and fanout with the antenna diodes set aside
# The design repair counts an antenna diode as a load, though sign-off does
# not, so it split nets of eight gates and a diode as over the fanout limit
# (16 and 2 buffers in the ECO rounds of run release-1). The diodes leave
# their nets for the repair and return to the same nets after it.
proc repair_design_without_diodes {args} {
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

  repair_design {*}$args

  foreach entry $diodes {
    lassign $entry iterm name
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name of antenna diode [[$iterm getInst] getName] is gone after the design repair"
    }
    $iterm connect $net
  }
}
