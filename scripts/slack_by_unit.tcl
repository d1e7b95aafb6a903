source [file join [file dirname [info script]] .. flow settings.tcl]

set stage 4_place
if {[info exists ::env(CHECK_STAGE)]} {
  set stage $::env(CHECK_STAGE)
}
set report_dir $build_dir
if {[info exists ::env(REPORT_DIR)]} {
  set report_dir $::env(REPORT_DIR)
}
set report_file $report_dir/$stage.slack_by_unit.rpt
set path_limit 20000
# endpoints up to this slack are listed, 0 for the failing ones alone
set slack_limit 0
if {[info exists ::env(SLACK_LIMIT)]} {
  set slack_limit $::env(SLACK_LIMIT)
}

read_physical_views
read_timing_views
read_db $build_dir/$stage.odb
if {$stage ne "4_place"} {
  set ::clock_tree_built 1
}
read_flow_constraints
source $rc_file
dict for {layer resistance} $top_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
if {$stage ne "4_place"} {
  set_wire_rc -clock -layer $clock_wire_layer
}
estimate_parasitics -placement

set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# unit of a pin: the first level of the instance name, or the port
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[get_ports -quiet $name] ne ""} {
    return "(port)"
  }
  set dot [string first . $name]
  if {$dot < 0} {
    return "(top level)"
  }
  return [string range $name 0 $dot-1]
}

proc pin_location {pin} {
  set name [get_full_name $pin]
  set port [get_ports -quiet $name]
  if {$port ne ""} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc is_macro_pin {pin} {
  if {[get_ports -quiet [get_full_name $pin]] ne ""} {
    return 0
  }
  set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
  return [[$inst getMaster] isBlock]
}

set ends [find_timing_paths -path_delay max -group_path_count $path_limit -endpoint_path_count 1 \
  -slack_max $slack_limit -sort_by_slack]
set out [open $report_file w]
puts $out [format "endpoints with slack up to %s ps: %d (listed up to %d)" $slack_limit [llength $ends] $path_limit]
puts $out [format "worst slack %.1f ps, total negative slack %.1f ps" [worst_slack -max] [total_negative_slack -max]]
puts $out ""

# one line a path, worst first
# cells counts the gates between start and end, wire_ps the delay of the nets between them
puts $out [format "%8s %5s %8s %7s %-22s %-22s %-5s %s" slack cells wire_ps dist_um start_unit end_unit macro endpoint]
set groups [dict create]
foreach end $ends {
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  set slack [get_property $end slack]
  set cells 0
  set wire 0.0
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "input"} {
      set wire [expr {$wire + $arrival - $previous}]
    }
    if {[get_property $pin direction] eq "output"} {
      incr cells
    }
    set previous $arrival
  }
  incr cells -1
  lassign [pin_location $start] x0 y0
  lassign [pin_location $finish] x1 y1
  set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  set macro ""
  if {[is_macro_pin $start]} {
    append macro "R"
  }
  if {[is_macro_pin $finish]} {
    append macro "W"
  }
  set key "[unit_of $start] -> [unit_of $finish]"
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 0.0 1e9 0 0.0]
  }
  lassign [dict get $groups $key] count tns worst depth far
  dict set groups $key [list [incr count] [expr {$tns + $slack}] [expr {min($worst, $slack)}] \
    [expr {max($depth, $cells)}] [expr {max($far, $distance)}]]
  puts $out [format "%8.1f %5d %8.1f %7.1f %-22s %-22s %-5s %s" $slack $cells $wire $distance [unit_of $start] \
    [unit_of $finish] $macro [get_full_name $finish]]
}
close $out

# unit pairs, most failing endpoints first
set summary [open $report_dir/$stage.slack_by_unit.summary w]
puts $summary [format "%-50s %6s %10s %8s %6s %8s" "start unit -> end unit" ends tns_ps worst_ps depth dist_um]
foreach {key value} [lsort -stride 2 -index {1 0} -integer -decreasing $groups] {
  lassign $value count tns worst depth far
  puts $summary [format "%-50s %6d %10.1f %8.1f %6d %8.1f" $key $count $tns $worst $depth $far]
}
close $summary
puts "endpoints with slack up to $slack_limit ps: [llength $ends]"
