source [file join [file dirname [info script]] settings.tcl]

read_physical_views
read_timing_views
read_db $build_dir/3_scan.odb
read_flow_constraints
source $rc_file
dict for {layer resistance} $top_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
set_dont_use $dont_use_cells

# Synthesis leaves one tie cell of each kind for the unused data and mask pins of all
# 32 macros. Every such pin gets a tie cell of its own beside it, to avoid nets that run
# the length of the strip and the buffers that repair would put behind them.
dict for {cell pin} $tie_cells {
  repair_tie_fanout -separation $tie_separation [get_lib_pins */$cell/$pin]
}

# global placement
global_placement -timing_driven -density $place_density

# scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# ports and electrical repair
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer

# Repair later rebuilt a cone onto an input's own net, beside its buffer, so the nets
# between the ports and their buffers are held. The buffers themselves can still be sized.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] eq "SIGNAL" && [$bterm getName] ni [list $core_clock_port $ring_clock_port]} {
    $net setDoNotTouch 1
  }
}
repair_design

# legalization and setup repair
# Repair of design rules leaves weak drivers on long nets, such as full adders that feed
# macro pins, so setup is repaired here as well as after the clock tree.
detailed_placement
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

# supplies of the cells that repair and stitching added
global_connect
set unpowered 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unpowered
    }
  }
}
if {$unpowered > 0} {
  error "$unpowered supply pins are not connected"
}

# reports
estimate_parasitics -placement
set report $build_dir/4_place
report_checks -path_delay max -group_path_count $report_paths -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $report.paths.rpt
report_checks -path_delay max -group_path_count $report_paths -format end > $report.ends.rpt
check_setup -verbose -unconstrained_endpoints > $report.unconstrained.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_design_area

set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master getType] eq "ENDCAP"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

write_db $build_dir/4_place.odb
write_def $build_dir/4_place.def

set unconstrained [read [open $report.unconstrained.rpt]]
if {[regexp {unconstrained endpoint} $unconstrained]} {
  error "unconstrained endpoints, listed in $report.unconstrained.rpt"
}
