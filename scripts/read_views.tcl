# Read the hand-off views back

source [file dirname [info script]]/load_final.tcl
set views $build_dir/views
set view $::env(VIEW)
set technology_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [concat $platform_dir/lef/sg13g2_stdcell.lef $::env(ADDITIONAL_LEFS)]

# Run a command and return its output, failing on any warning or error
proc quietly {description script {allowed ""}} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  set warnings [lsearch -all -inline -regexp [split $text "\n"] {^(Warning|Error|\[WARNING|\[ERROR)}]
  if {$allowed ne ""} {
    set warnings [lsearch -all -inline -not -regexp $warnings $allowed]
  }
  if {$failed} {
    error "$description failed: $message"
  }
  if {[llength $warnings] > 0} {
    puts [join [lrange $warnings 0 9] "\n"]
    error "$description gave [llength $warnings] warnings"
  }
  return $text
}

switch $view {
  abstract {
    # Read the abstract into a fresh library
    quietly "reading the technology LEF" {read_lef -tech $technology_lef}
    quietly "reading rotator.lef" {read_lef -library $views/rotator.lef}
    set master [[ord::get_db] findMaster rotator]
    if {$master eq "NULL"} {
      error "rotator.lef holds no rotator"
    }
    set pins [llength [$master getMTerms]]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    puts [format "read back rotator.lef: macro rotator, %.2f by %.2f um, %d pins" \
      [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] $pins]
    if {$pins != 54} {
      error "rotator.lef has $pins pins, the chip has 54 ports"
    }

    # Read each timing model
    foreach corner {slow typ fast} {
      set library rotator_[dict get $corner_names $corner]
      quietly "reading rotator_$corner.lib" {read_liberty $views/rotator_$corner.lib}
      set cell [get_lib_cells $library/rotator]
      if {[llength $cell] != 1} {
        error "rotator_$corner.lib holds no cell rotator in library $library"
      }
      # The two buses are listed once as a whole and once bit by bit.
      set names [lmap pin [get_lib_pins $library/rotator/*] {get_property $pin name}]
      set ports [llength [lsearch -all -inline -not -regexp $names {^(ib|ob)_data$}]]
      puts "read back rotator_$corner.lib: library $library, cell rotator, $ports ports"
      if {$ports != 54} {
        error "rotator_$corner.lib has $ports ports, the chip has 54"
      }
    }
  }
  netlist {
    # Read the netlist against the cells' views
    quietly "reading the LEFs" {
      read_lef -tech $technology_lef
      foreach lef $cell_lefs {
        read_lef -library $lef
      }
    }
    define_corners slow fast
    foreach corner {slow fast} {
      foreach library [concat $platform_dir/lib/sg13g2_stdcell_[dict get $corner_names $corner].lib \
          $::env([dict get $corner_libraries $corner])] {
        read_liberty -corner $corner $library
      }
    }
    quietly "reading rotator.v" {
      read_verilog $views/rotator.v
      link_design rotator
    }
    set instances [llength [[ord::get_db_block] getInsts]]
    set nets [llength [[ord::get_db_block] getNets]]
    puts "read back rotator.v: $instances instances, $nets nets"

    # Annotate it at both corners
    foreach corner {slow fast} {
      set spef $views/rotator_$corner.spef
      set spef_nets [exec grep -c {^\*D_NET} $spef]
      quietly "reading rotator_$corner.spef" {read_spef -corner $corner $spef}
      sta::redirect_string_begin
      report_parasitic_annotation
      set text [sta::redirect_string_end]
      if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
        error "no annotation count for rotator_$corner.spef: $text"
      }
      puts "read back rotator_$corner.spef: $spef_nets nets annotated of $nets, $unannotated drivers without parasitics"
    }

  }
  constraints {
    # Read one mode's constraints against the netlist
    set mode $::env(MODE)
    quietly "reading the LEFs" {
      read_lef -tech $technology_lef
      foreach lef $cell_lefs {
        read_lef -library $lef
      }
    }
    foreach library [concat $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $::env(ADDITIONAL_SLOW_LIBS)] {
      read_liberty $library
    }
    quietly "reading rotator.v" {
      read_verilog $views/rotator.v
      link_design rotator
    }
    quietly "reading rotator_$mode.sdc" {read_sdc $views/rotator_$mode.sdc}
    set clocks [lsort [lmap clock [all_clocks] {get_property $clock name}]]
    puts "read back rotator_$mode.sdc: clocks $clocks"
  }
  power {
    # Read the netlist with supply pins
    quietly "reading the LEFs" {
      read_lef -tech $technology_lef
      foreach lef $cell_lefs {
        read_lef -library $lef
      }
    }
    # No Liberty is read here, so every master lacks one.
    quietly "reading rotator_power.v" {
      read_verilog $views/rotator_power.v
      link_design rotator
    } {ORD-2011.*has no liberty cell}
    set block [ord::get_db_block]
    set supplies {}
    foreach supply {VDD VSS IOVDD IOVSS} {
      set net [$block findNet $supply]
      if {$net eq "NULL"} {
        error "rotator_power.v has no net $supply"
      }
      lappend supplies "$supply [llength [$net getITerms]]"
    }
    puts "read back rotator_power.v: [llength [$block getInsts]] instances, [llength [$block getNets]] nets, supply pins [join $supplies {, }]"
  }
  default {
    error "unknown view $view"
  }
}
