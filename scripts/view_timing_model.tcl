# Timing model of the chip at one corner

source [file dirname [info script]]/load_final.tcl
set corner $::env(CORNER)
set start [clock milliseconds]

# Load the functional mode at this corner alone
# With several corners loaded, the model of the fast corner takes the slow
# corner's delays. The functional constraints give the inputs a transition and
# no driving cell, so no board driver is counted into the arcs.
load_final $corner func
report_parasitic_annotation

# Take the forwarded clock as a plain output
# As a generated clock on its own port, ob_clk would get arcs related to
# itself, which Liberty readers drop. As an output it gets its arcs from
# ob_clk_src, as the output bus does.
delete_generated_clock [get_clocks ob_clk]

# Write the model
set library rotator_[dict get $corner_names $corner]
write_timing_model -library_name $library -cell_name rotator $build_dir/views/rotator_$corner.lib
puts [format "timing model: %s written to %s in %.1f s" $library $build_dir/views/rotator_$corner.lib \
  [expr {([clock milliseconds] - $start) / 1000.0}]]
