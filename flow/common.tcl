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
