# Final database at one corner

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build_dir $::env(BUILD_DIR)
set project_root $::env(PROJECT_ROOT)

# Corners as sign-off names them
# Sign-off scales the nominal extraction's capacitance by 1.12 at the slow
# corner and 0.88 at the fast one, and times the typical corner on it unscaled.
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set corner_libraries {slow ADDITIONAL_SLOW_LIBS typ ADDITIONAL_TYP_LIBS fast ADDITIONAL_FAST_LIBS}
set corner_spef {slow final_slow.spef typ final.spef fast final_fast.spef}

# Read the final database with one corner, one mode and its parasitics
# Only one corner is loaded, because with several the forwarded clock's
# latency and the written timing models mix the corners.
proc load_final {corner {mode ""} {parasitics 1}} {
  global platform_dir build_dir project_root corner_names corner_libraries corner_spef
  if {![dict exists $corner_names $corner]} {
    error "unknown corner $corner"
  }
  define_corners $corner
  set libraries [concat $platform_dir/lib/sg13g2_stdcell_[dict get $corner_names $corner].lib \
    $::env([dict get $corner_libraries $corner])]
  foreach library $libraries {
    read_liberty -corner $corner $library
  }
  read_db $build_dir/final.odb
  if {$mode ne ""} {
    read_sdc $project_root/constraints/$mode.sdc
    set_propagated_clock [all_clocks]
  }
  if {$parasitics} {
    set spef $build_dir/[dict get $corner_spef $corner]
    puts "corner $corner ([dict get $corner_names $corner]), mode $mode, parasitics from [file tail $spef]"
    read_spef -corner $corner $spef
  }
}
