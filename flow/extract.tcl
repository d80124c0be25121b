# Extraction of the routed wires

source [file dirname [info script]]/common.tcl
set start [clock milliseconds]
set ::clock_tree_built 1
set stage $::env(EXTRACT_STAGE)
load_stage $build_dir/$stage.odb

# Extract at sign-off's corners
# The platform's rules are nominal. As at sign-off, the slow corner takes 1.12
# times their capacitance and the fast corner 0.88 times. The extractor orders
# the stored wires as it reads them, and the routers then stop on the ordered
# wires at macro pins (DRT-1010), so the ECO stage reads only this SPEF, in a
# session of its own.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/$stage.spef
foreach {corner factor} {slow 1.12 fast 0.88} {
  exec python3 $::env(PROJECT_ROOT)/scripts/scale_spef.py $build_dir/$stage.spef \
    $build_dir/${stage}_$corner.spef $factor
}
report_run_time "extraction" $start
