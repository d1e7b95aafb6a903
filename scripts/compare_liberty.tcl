source [file join [file dirname [info script]] .. flow settings.tcl]

set views_dir build/views
if {[info exists ::env(VIEWS_DIR)]} {
  set views_dir $::env(VIEWS_DIR)
}
set out_dir build/integration
if {[info exists ::env(INTEGRATION_DIR)]} {
  set out_dir $::env(INTEGRATION_DIR)
}
set corner $::env(CORNER)
set side $::env(SIDE)

# functional or shift mode, each with the constraints that its views were written from
set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
switch $mode {
  func {
    set view_name $corner
    set view_sdc constraints/views.sdc
    set mode_text ""
    set scan_enable 0
    set periods [dict create $core_clock_port 901.0 $ring_clock_port 5000.0]
  }
  shift {
    set view_name shift_$corner
    set view_sdc constraints/views_shift.sdc
    set mode_text " in shift mode"
    set scan_enable 1
    set periods [dict create $core_clock_port 10000.0 $ring_clock_port 10000.0]
  }
  default {
    error "unknown mode $mode"
  }
}

set view_lib $views_dir/$design.$view_name.lib
set report_file $out_dir/compare_liberty.$view_name.rpt
if {[info exists ::env(VIEW_LIB)]} {
  set view_lib $::env(VIEW_LIB)
  set report_file [file rootname $view_lib].compare.rpt
}
set netlist $views_dir/$design.v
file mkdir $out_dir

# A view may be kinder than the block by table interpolation alone, which stays well under
# a picosecond at these table points; anything beyond that is a defect for the top.
set tolerance 1.0

# input transition (ps) and output load (fF) at the pins: a bare pin, and a pin as the
# constraints of the block see it
set conditions {bare {0 0} loaded {20 5}}
set ring_ports {ring_in_* ring_out_* ring_rst_n {scan_in\[0\]}}

# Each port is timed from its own clock at zero external delay, so that slack at the port
# carries the block's requirement there. The same clocks and relations serve both sides.
proc port_clock {name} {
  global ring_ports core_clock_port ring_clock_port
  foreach pattern $ring_ports {
    if {[string match $pattern $name]} {
      return $ring_clock_port
    }
  }
  return $core_clock_port
}

proc constrain_ports {} {
  global core_clock_port ring_clock_port
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in [list $core_clock_port $ring_clock_port]} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock [port_clock $name] $port
    } else {
      set_output_delay 0 -clock [port_clock $name] $port
    }
  }
}

proc slack_of {port property} {
  set value [get_property $port $property]
  if {$value eq "INF" || $value eq ""} {
    return -
  }
  if {![string is double -strict $value]} {
    error "unparsed slack $value at [get_full_name $port]"
  }
  return [format %.2f $value]
}

# scan_en is held by the constraints of each mode, so it has no arc
proc time_ports {transition load} {
  global core_clock_port ring_clock_port scan_enable_port
  set_input_transition $transition [all_inputs]
  set_load $load [all_outputs]
  set rows {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in [list $core_clock_port $ring_clock_port $scan_enable_port]} {
      continue
    }
    lappend rows [list $name [get_property $port direction] $transition $load \
      [slack_of $port slack_max] [slack_of $port slack_min]]
  }
  return $rows
}

# Both edges of the clock must reach every register, or the ports behind it go untimed. The
# open timer passes no rising edge through a clock gate whose test enable is held high.
proc unclocked_registers {} {
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_max_$edge]
      if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
        incr count
        break
      }
    }
  }
  return $count
}

# block: the routed netlist with its parasitics, the constraints that the views were written with
# The timer reduces each net's parasitics with the port load of the moment and keeps the
# result, so the load is set before the parasitics are read and each condition has a session.
if {$side eq "block"} {
  set condition $::env(CONDITION)
  lassign [dict get $conditions $condition] transition load
  foreach lib [set ${corner}_libs] {
    read_liberty $lib
  }
  read_verilog $netlist
  link_design $design
  set_load $load [all_outputs]
  read_spef $views_dir/$design.$corner.spef
  read_sdc $view_sdc
  constrain_ports

  set unclocked [unclocked_registers]
  puts "register clock pins without both clock edges: $unclocked"
  if {$unclocked > 0} {
    error "$unclocked register clock pins see only one clock edge"
  }

  set rows [time_ports $transition $load]
  set block_table $out_dir/liberty_block.$view_name.$condition.txt
  set file [open $block_table w]
  puts $file "# $corner corner$mode_text, $condition, $netlist, [file tail $views_dir/$design.$corner.spef]"
  foreach row $rows {
    puts $file [join $row " "]
  }
  close $file
  puts "block timing: [llength $rows] ports written to $block_table"
}

# view: the timing view instanced once, clocked at its pins as the block was
if {$side eq "view"} {
  # the wrapper takes the port declarations of the netlist that the view was written from
  set declarations {}
  set names {}
  set file [open $netlist]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} {
      break
    }
    if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    }
  }
  close $file
  if {[llength $names] == 0} {
    error "no port declarations in $netlist"
  }
  set wrapper $out_dir/liberty_wrapper.$view_name.v
  set file [open $wrapper w]
  puts $file "module view_compare ([join $names {, }]);"
  puts $file [join $declarations "\n"]
  set connections {}
  foreach name $names {
    lappend connections ".$name\($name\)"
  }
  puts $file "  $design block ([join $connections {, }]);"
  puts $file "endmodule"
  close $file

  read_liberty $view_lib
  read_verilog $wrapper
  link_design view_compare
  if {[get_cells -quiet block] eq "" || [get_property [get_cells block] ref_name] ne $design} {
    error "the wrapper did not link $design from $view_lib"
  }

  # Propagated clocks take the view's own clock tree arcs as the latency inside the block.
  # In ideal mode the timer takes that latency off every arc.
  create_clock -name $core_clock_port -period [dict get $periods $core_clock_port] [get_ports $core_clock_port]
  create_clock -name $ring_clock_port -period [dict get $periods $ring_clock_port] [get_ports $ring_clock_port]
  set_propagated_clock [all_clocks]
  set_case_analysis $scan_enable [get_ports $scan_enable_port]
  set_false_path -hold -from [get_ports $async_inputs]
  constrain_ports

  set view_rows [dict create]
  foreach {condition values} $conditions {
    foreach row [time_ports {*}$values] {
      lassign $row name direction transition load setup hold
      dict set view_rows "$name $transition $load" [list $setup $hold]
    }
  }

  # view against block, port by port
  set kinder_than_block {}
  set missing {}
  set extra {}
  set compared 0
  set largest [dict create]
  set kindest [dict create]
  set block_rows [dict create]
  foreach condition [dict keys $conditions] {
    set block_table $out_dir/liberty_block.$view_name.$condition.txt
    if {![file exists $block_table]} {
      error "no block timing in $block_table"
    }
    set file [open $block_table]
    gets $file header
    while {[gets $file line] >= 0} {
      if {[llength $line] != 6} {
        error "unparsed line in $block_table: $line"
      }
      lassign $line name direction transition load setup hold
      dict set block_rows "$name $transition $load" [list $direction $setup $hold]
    }
    close $file
  }
  foreach key [dict keys $view_rows] {
    if {![dict exists $block_rows $key]} {
      lappend missing "[lindex $key 0] (no block timing for this pin)"
    }
  }
  dict for {key row} $block_rows {
    lassign $key name transition load
    lassign $row direction block_setup block_hold
    if {![dict exists $view_rows $key]} {
      lappend missing "$name (no pin in the view)"
      continue
    }
    lassign [dict get $view_rows $key] view_setup view_hold
    if {![regexp {^(slc|axi|ring|scan)_} $name -> interface]} {
      set interface $name
    }
    foreach check {setup hold} block_slack [list $block_setup $block_hold] view_slack [list $view_setup $view_hold] {
      set kind [expr {$direction eq "input" ? "$check at input" : ($check eq "setup" ? "clock to output, late" : "clock to output, early")}]
      if {$block_slack eq "-" && $view_slack eq "-"} {
        continue
      }
      if {$view_slack eq "-"} {
        lappend missing "$name $kind ($transition ps, $load fF): timed in the block, no arc in the view"
        continue
      }
      if {$block_slack eq "-"} {
        lappend extra "$name $kind ($transition ps, $load fF)"
        continue
      }
      incr compared
      # a positive difference is a view kinder than the block
      set difference [expr {$view_slack - $block_slack}]
      set group [list $interface $kind]
      if {![dict exists $largest $group] || abs($difference) > abs([lindex [dict get $largest $group] 0])} {
        dict set largest $group [list $difference $name $transition $load $block_slack $view_slack]
      }
      if {![dict exists $kindest $group] || $difference > [lindex [dict get $kindest $group] 0]} {
        dict set kindest $group [list $difference $name $transition $load]
      }
      if {$difference > $tolerance} {
        lappend kinder_than_block [format "%s %s (%s ps, %s fF): view %.2f ps kinder than the block" \
          $name $kind $transition $load $difference]
      }
    }
  }

  set report [open $report_file w]
  puts $report "Liberty view $view_lib against the block's own timing at the $corner corner$mode_text"
  puts $report "block: $netlist with [file tail $views_dir/$design.$corner.spef], $view_sdc"
  puts $report "conditions (input transition ps, output load fF): [join [dict values $conditions] {, }]"
  puts $report "checks compared: $compared, tolerance $tolerance ps"
  puts $report ""
  puts $report "Largest difference by interface (view slack minus block slack, ps; positive is kinder)"
  puts $report [format "%-9s %-22s %8s %-36s %8s %-36s" interface check largest "at port (ps, fF)" kindest "at port (ps, fF)"]
  foreach group [lsort [dict keys $largest]] {
    lassign $group interface kind
    lassign [dict get $largest $group] difference name transition load
    lassign [dict get $kindest $group] kindness kind_name kind_transition kind_load
    puts $report [format "%-9s %-22s %8.2f %-36s %8.2f %-36s" $interface $kind \
      $difference "$name ($transition, $load)" $kindness "$kind_name ($kind_transition, $kind_load)"]
  }
  puts $report ""
  puts $report "kinder than the block by more than $tolerance ps: [llength $kinder_than_block]"
  foreach line [lrange $kinder_than_block 0 49] {
    puts $report "  $line"
  }
  puts $report "pins or arcs of the block missing on one side: [llength $missing]"
  foreach line [lrange $missing 0 49] {
    puts $report "  $line"
  }
  puts $report "timed in the view and not in the block: [llength $extra]"
  foreach line [lrange $extra 0 49] {
    puts $report "  $line"
  }
  close $report
  puts [read [open $report_file]]

  if {$compared == 0} {
    error "no check was compared"
  }
  if {[llength $kinder_than_block] > 0 || [llength $missing] > 0} {
    puts "compare liberty $view_name: FAIL"
    exit 1
  }
  puts "compare liberty $view_name: pass"
}
