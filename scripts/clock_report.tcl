source [file join [file dirname [info script]] .. flow settings.tcl]

set def_file $build_dir/final.def
if {[info exists ::env(CHECK_DEF)]} {
  set def_file $::env(CHECK_DEF)
}
set report_file $build_dir/clock_report.rpt
set insertion_limit 380.0
set skew_limit 60.0

read_physical_views
read_timing_views
read_def $def_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $rc_file
dict for {layer resistance} $top_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set wires "extracted"
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set wires "estimated from placement"
}

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# internal clock latency of the macro from its Liberty view
set liberty [read [open $macro_lib]]
set internal 0.0
if {[regexp {timing_type\s*:\s*"?max_clock_tree_path"?[^\}]*?values\s*\(\s*"([0-9.]+)} $liberty -> value]} {
  set internal [expr {1000.0 * $value}]
  set internal_note [format "%.1f ps from the max_clock_tree_path arc of %s" $internal $macro_master]
} else {
  set internal_note "zero, since the Liberty view of $macro_master has no clock tree path arc"
}

# late latency of the rising edge at every register clock pin of the core clock
set latency [dict create]
set values {}
set macro_pins 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pins $macro_clock_pins
  } elseif {[$inst findITerm CLK] ne "NULL" && ([$inst findITerm QN] ne "NULL" || [$inst findITerm Q] ne "NULL")} {
    set pins CLK
  } else {
    continue
  }
  foreach name $pins {
    set pin [get_pins "[$inst getName]/$name"]
    if {[lsearch -exact [get_property $pin clocks] [get_clocks $core_clock_port]] < 0} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      fail "no clock arrival at [get_full_name $pin]"
      continue
    }
    if {[$master isBlock]} {
      set arrival [expr {$arrival + $internal}]
      incr macro_pins
    }
    lappend values [list $arrival [get_full_name $pin]]
    if {![dict exists $latency [$inst getName]] || $arrival > [dict get $latency [$inst getName]]} {
      dict set latency [$inst getName] $arrival
    }
  }
}
if {[dict size $latency] == 0} {
  fail "no register is clocked by $core_clock_port"
  exit 1
}

set values [lsort -real -index 0 $values]
lassign [lindex $values 0] earliest early_name
lassign [lindex $values end] latest late_name
set skew [expr {$latest - $earliest}]
if {$latest <= 0} {
  fail "every latency is zero, so $def_file has no clock tree"
}

set out [open $report_file w]
puts $out "Clock report of $def_file at the slow corner, wires $wires"
puts $out [format "register and macro clock pins of %s: %d (%d macro pins)" $core_clock_port [llength $values] $macro_pins]
puts $out "macro internal latency: $internal_note"
puts $out [format "insertion delay: %.1f ps at %s (limit %.0f ps)" $latest $late_name $insertion_limit]
puts $out [format "earliest: %.1f ps at %s" $earliest $early_name]
puts $out [format "skew: %.1f ps (limit %.0f ps)" $skew $skew_limit]
if {$latest > $insertion_limit} {
  fail [format "insertion delay %.1f ps over %.0f ps" $latest $insertion_limit]
}
if {$skew > $skew_limit} {
  fail [format "skew %.1f ps over %.0f ps" $skew $skew_limit]
}

# registers behind each port, through combinational cells
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || ([$inst findITerm CLK] ne "NULL" && ([$inst findITerm QN] ne "NULL" || [$inst findITerm Q] ne "NULL"))}]
}

proc registers_from {net forward} {
  set found [dict create]
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0 && [dict size $seen] < 2000} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$forward != [$iterm isInputSignal]} {
        continue
      }
      if {[is_register $inst]} {
        dict set found [$inst getName] 1
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other getNet] ne "NULL" && [$other isInputSignal] != $forward
            && [[$other getMTerm] getSigType] ni {POWER GROUND}} {
          lappend pending [$other getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

puts $out ""
puts $out "Clock latency at the port registers (ps, late, slow corner)"
puts $out [format "%-28s %-6s %6s %8s %8s" port side registers earliest latest]
set directions [dict create]
set bus_latencies [dict create]
set bus_other [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in [list $core_clock_port $ring_clock_port] || [$bterm getNet] eq "NULL"} {
    continue
  }
  regsub {\[[0-9]+\]$} $name {} bus
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  dict set directions $bus [expr {$forward ? "in" : "out"}]
  foreach register [registers_from [$bterm getNet] $forward] {
    if {[dict exists $latency $register]} {
      dict lappend bus_latencies $bus [dict get $latency $register]
    } else {
      dict lappend bus_other $bus $register
    }
  }
}
foreach bus [lsort [dict keys $directions]] {
  set direction [dict get $directions $bus]
  if {[dict exists $bus_latencies $bus]} {
    set bus_values [lsort -real [dict get $bus_latencies $bus]]
    puts $out [format "%-28s %-6s %6d %8.1f %8.1f" $bus $direction [llength $bus_values] \
      [lindex $bus_values 0] [lindex $bus_values end]]
  } elseif {[dict exists $bus_other $bus]} {
    puts $out [format "%-28s %-6s %6d %8s %8s" $bus $direction [llength [dict get $bus_other $bus]] $ring_clock_port $ring_clock_port]
  } else {
    puts $out [format "%-28s %-6s %6s %8s %8s" $bus $direction 0 - -]
  }
}
close $out
puts [read [open $report_file]]

if {$failures > 0} {
  puts "clock report: $failures failures"
  exit 1
}
puts "clock report passed"
exit 0
