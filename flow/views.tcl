source [file join [file dirname [info script]] settings.tcl]

set views_dir build/views
if {[info exists ::env(VIEWS_DIR)]} {
  set views_dir $::env(VIEWS_DIR)
}
set view $::env(VIEW)
set database $build_dir/7_final.odb
if {[info exists ::env(VIEWS_DATABASE)]} {
  set database $::env(VIEWS_DATABASE)
}

# abstract, netlist and constraints
if {$view eq "abstract"} {
  read_physical_views
  read_timing_views
  read_db $database

  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef

  set physical_only [concat $filler_cells [list $tap_master]]
  write_verilog -remove_cells $physical_only $views_dir/$design.v

  set ::clock_tree_built 1
  read_sdc -mode func constraints/func.sdc
  read_sdc -mode shift constraints/shift.sdc
  write_sdc -mode func $views_dir/$design.func.sdc
  write_sdc -mode shift $views_dir/$design.shift.sdc

  set port_count 0
  foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getSigType] ni {POWER GROUND}} {
      incr port_count
    }
  }
  puts "signal ports: $port_count"
  set file [open $views_dir/ports.txt w]
  puts $file $port_count
  close $file
}

# timing view and parasitics of one corner
# Each corner is written in a session of its own, so that no view can take the delays of
# another corner.
if {$view in {slow fast}} {
  read_physical_views
  foreach lib [set ${view}_libs] {
    read_liberty $lib
  }
  read_db $database
  read_sdc constraints/views.sdc

  # The kit's extraction rules hold one model, so both corners get the same parasitics.
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views_dir/$design.$view.spef
  read_spef $views_dir/$design.$view.spef

  write_timing_model -library_name ${design}_$view $views_dir/$design.$view.lib
}

# netlist and parasitics, read back by another reader
if {$view eq "check_netlist"} {
  read_physical_views
  define_corners slow fast
  read_corner_timing_views
  read_verilog $views_dir/$design.v
  link_design $design

  set expected [string trim [read [open $views_dir/ports.txt]]]
  set failures {}
  set port_count [llength [get_ports *]]
  puts "netlist ports: $port_count of $expected"
  if {$port_count != $expected} {
    lappend failures "netlist has $port_count ports"
  }

  foreach corner {slow fast} {
    read_spef -corner $corner $views_dir/$design.$corner.spef
  }
  # Unused macro outputs drive nets without loads, which have no wire to extract.
  with_output_to_variable annotation [list report_parasitic_annotation -report_unannotated]
  set section none
  set unloaded 0
  set missing {}
  foreach line [split $annotation "\n"] {
    if {[regexp {Found [0-9]+ unannotated} $line]} {
      set section whole
    } elseif {[regexp {Found [0-9]+ partially} $line]} {
      set section partial
    } elseif {[regexp {^\s*(\S+)\s*$} $line -> name]} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
      if {$section eq "whole" && ($net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0)} {
        incr unloaded
      } else {
        lappend missing $name
      }
    }
  }
  puts "pins without parasitics: [llength $missing], drivers of nets without loads: $unloaded"
  if {[llength $missing] > 0} {
    lappend failures "parasitics miss [llength $missing] pins ([lrange $missing 0 4])"
  }

  if {[llength $failures] > 0} {
    error [join $failures ", "]
  }
}

# abstract and timing views, instanced once
if {$view eq "check_model"} {
  read_lef $tech_lef
  read_lef $views_dir/$design.lef
  define_corners slow fast
  foreach corner {slow fast} {
    read_liberty -corner $corner $views_dir/$design.$corner.lib
  }
  set wrapper $views_dir/check/wrapper.v
  file mkdir [file dirname $wrapper]
  set file [open $wrapper w]
  puts $file "module views_check ($core_clock_port, $ring_clock_port);"
  puts $file "  input $core_clock_port;"
  puts $file "  input $ring_clock_port;"
  puts $file "  $design block (.$core_clock_port\($core_clock_port\), .$ring_clock_port\($ring_clock_port\));"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design views_check

  set expected [string trim [read [open $views_dir/ports.txt]]]
  set failures {}
  set signal_pins 0
  foreach mterm [[[ord::get_db] findMaster $design] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  puts "abstract pins: $signal_pins of $expected"
  if {$signal_pins != $expected} {
    lappend failures "abstract has $signal_pins pins"
  }
  foreach corner {slow fast} {
    set bits 0
    foreach port [get_lib_pins ${design}_$corner/$design/*] {
      if {![$port is_bus]} {
        incr bits
      }
    }
    puts "$corner timing view pins: $bits of $expected"
    if {$bits != $expected} {
      lappend failures "$corner timing view has $bits pins"
    }
  }

  # clock to output at each corner, early and late
  create_clock -name $core_clock_port -period 901 [get_ports $core_clock_port]
  create_clock -name $ring_clock_port -period 5000 [get_ports $ring_clock_port]
  set_propagated_clock [all_clocks]
  set report [open $views_dir/clock_to_output.rpt w]
  puts $report [format "%-32s %10s %10s %10s %10s" output slow_early slow_late fast_early fast_late]
  set timed 0
  set slower 0
  foreach pin [get_pins block/* -filter "direction == output"] {
    set times {}
    foreach corner {slow fast} {
      with_output_to_variable text [list report_arrival -scene $corner $pin]
      set early {}
      set late {}
      foreach {- rise_early rise_late fall_early fall_late} [regexp -all -inline {r (-?[0-9.]+):(-?[0-9.]+) f (-?[0-9.]+):(-?[0-9.]+)} $text] {
        lappend early $rise_early $fall_early
        lappend late $rise_late $fall_late
      }
      if {[llength $late] > 0} {
        lappend times [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
      }
    }
    if {[llength $times] != 4} {
      continue
    }
    incr timed
    lassign $times slow_early slow_late fast_early fast_late
    puts $report [format "%-32s %10.1f %10.1f %10.1f %10.1f" [get_name $pin] {*}$times]
    if {$fast_early >= $slow_early || $fast_late >= $slow_late} {
      incr slower
    }
  }
  close $report
  puts "outputs timed at both corners: $timed, fast view not faster: $slower"
  if {$timed == 0 || $slower > 0} {
    lappend failures "clock to output: $timed outputs timed, $slower of them not faster at the fast corner"
  }

  if {[llength $failures] > 0} {
    error [join $failures ", "]
  }
}
