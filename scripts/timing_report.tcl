# Timing of the final database in one mode and corner

source [file dirname [info script]]/load_final.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set start [clock milliseconds]
load_final $corner $mode
set report_dir $build_dir/timing
file mkdir $report_dir
set report $report_dir/${mode}_$corner.rpt
set summary [open $report.part w]

# Print a line to the log and the summary
proc note {text} {
  global summary
  puts $text
  puts $summary $text
}

# Find the worst slack and the failing endpoints towards a set of pins
proc worst_to {delay args} {
  set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return [list none 0 0]
  }
  set failing 0
  foreach path $paths {
    if {[get_property $path slack] < 0} {
      incr failing
    }
  }
  return [list [format %.3f [get_property [lindex $paths 0] slack]] $failing [llength $paths]]
}

proc note_slack {delay name args} {
  lassign [worst_to $delay {*}$args] slack failing count
  note [format "%-5s %-34s worst slack %8s ns, %5d of %6d endpoints failing" \
    [expr {$delay eq "max" ? "setup" : "hold"}] $name $slack $failing $count]
}

note "Final database, mode $mode, $corner corner ([dict get $corner_names $corner]), clocks propagated,\
 parasitics from [dict get $corner_spef $corner]"

# Summarise setup and hold
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set internal_ends [concat [all_registers -data_pins] $macro_inputs]
set input_bus [get_ports {ib_data[*] ib_valid ib_eor}]
set output_bus [get_ports {ob_data[*] ob_valid ob_eoc}]
foreach delay {max min} {
  note [format "%-5s worst slack %8.3f ns, total negative slack %10.3f ns" \
    [expr {$delay eq "max" ? "setup" : "hold"}] [worst_slack -$delay] [total_negative_slack -$delay]]
  note_slack $delay "register and macro inputs" -to $internal_ends
  note_slack $delay "macro inputs" -to $macro_inputs
  note_slack $delay "paths from the input bus" -from $input_bus
  note_slack $delay "output bus" -to $output_bus
}

# Measure the output bus window at the pins
# The window is where the data change, counted from the forwarded clock's edge
# at ob_clk. In the shift mode the tester strobes the outputs against
# clk_core, and ob_clk carries clk_core, so the window is given in every mode.
sta::redirect_string_begin
report_checks -path_delay max -to $output_bus -format full -digits 3
set late_text [sta::redirect_string_end]
sta::redirect_string_begin
report_checks -path_delay min -to $output_bus -format full -digits 3
set early_text [sta::redirect_string_end]

# Find the capture edge and ob_clk's arrival at its pin
proc clock_at_port {text} {
  set seen 0
  set edge ""
  foreach line [split $text "\n"] {
    if {[string match "*data arrival time*" $line]} {
      set seen 1
    }
    if {$seen && [regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock ob_clk \(rise edge\)} $line -> value]} {
      set edge $value
    }
    if {$seen && $edge ne "" && [regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock network delay \(propagated\)} $line -> value]} {
      return [list $edge $value]
    }
  }
  return ""
}
proc data_arrival {text} {
  if {[regexp {\n\s*([-0-9.]+)\s+data arrival time} $text -> value]} {
    return $value
  }
  return ""
}
set data_late [data_arrival $late_text]
set data_early [data_arrival $early_text]
if {$mode eq "shift"} {
  note "output bus: timed against the tester's strobe on clk_core, data arrive [format {%.3f to %.3f} $data_early $data_late] ns after the clk_core edge"
} elseif {[set clock_late [clock_at_port $late_text]] ne "" && [set clock_early [clock_at_port $early_text]] ne ""
          && $data_late ne "" && $data_early ne ""} {
  # Count each change from the ob_clk edge before it, at the pin
  # A setup check's capture edge is the one after the change, a period later.
  lassign $clock_late late_edge late_latency
  lassign $clock_early early_edge early_latency
  set period [get_property [get_clocks ob_clk] period]
  note [format "output bus: data change %.3f to %.3f ns after the ob_clk edge at the pin, where the receiver needs 1.000 to 5.000" \
    [expr {$data_early - $early_edge - $early_latency}] \
    [expr {$data_late - ($late_edge - $period) - $late_latency}]]
  note [format "output bus: ob_clk at its pin %.3f ns (setup path) and %.3f ns (hold path) after its edge" \
    $late_latency $early_latency]
} else {
  error "no output bus window found in the paths to the output bus"
}

# Report clock latency at the register and macro clock pins
foreach clock [all_clocks] {
  set name [get_property $clock name]
  set pins [all_registers -clock $name -clock_pins]
  if {[llength $pins] == 0} {
    continue
  }
  set latest -1e9
  set earliest 1e9
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late ne "" && $late > $latest} {
      set latest $late
    }
    if {$early ne "" && $early < $earliest} {
      set earliest $early
    }
  }
  note [format "clock %-10s %5d register clock pins, latency %.3f to %.3f ns" $name [llength $pins] $earliest $latest]
}
close $summary

# List the worst paths
sta::redirect_file_begin $report.paths
puts "Worst setup paths"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3
puts "Worst hold paths"
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -digits 3
puts "Input bus, latest and earliest paths"
report_checks -path_delay max -from $input_bus -format full_clock_expanded -digits 3
report_checks -path_delay min -from $input_bus -format full_clock_expanded -digits 3
puts "Output bus, latest and earliest paths"
puts $late_text
puts $early_text
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
exec cat $report.part $report.paths > $report
file delete $report.part $report.paths
puts [format "timing report: %s in %.1f s" $report [expr {([clock milliseconds] - $start) / 1000.0}]]
