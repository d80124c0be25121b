# Constraints of one mode as a flat SDC

source [file dirname [info script]]/load_final.tcl
set mode $::env(MODE)
load_final typ "" 0
read_sdc $project_root/constraints/$mode.sdc

# Write the constraints as read
# The written file holds no Tcl of the project's own, so other tools can read
# it. Clocks are left ideal, as in the project's files; the timing of the
# routed design propagates them.
write_sdc -digits 4 $build_dir/views/rotator_$mode.sdc
puts "constraints: mode $mode written to $build_dir/views/rotator_$mode.sdc"
