source [file join [file dirname [info script]] settings.tcl]

define_corners slow fast
read_physical_views
read_corner_timing_views
read_db $build_dir/6_route.odb
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
source $rc_file
dict for {layer resistance} $top_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set block [ord::get_db_block]
set core_clock [get_clocks $core_clock_port]

# earliest register clock pin of the core clock, extracted wires at the slow corner
set earliest_register 1e9
set latest_register -1e9
foreach inst [$block getInsts] {
  if {[$inst findITerm QN] eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set pin [get_pins "[$inst getName]/CLK"]
  if {[lsearch -exact [get_property $pin clocks] $core_clock] < 0} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  set earliest_register [expr {min($earliest_register, $arrival)}]
  set latest_register [expr {max($latest_register, $arrival)}]
}
puts [format "register clock pins: %.1f to %.1f ps" $earliest_register $latest_register]

# macros clocked too early for the skew limit
# The macro clock chains are balanced on placement wires, and routing then adds more delay
# to the register tree than to the chains, so some macros became the earliest clock pins of
# the block and set its skew. Their gates are taken to the RVT cell, whose footprint and
# pins are those of the LVT cell, so the routes stand. Only the macros that the skew needs
# are changed, since a later macro clock takes hold slack from the macro's inputs.
set slow_gate_master ICGx4_ASAP7_75t_R
set skew_goal 57.0
set earliest_allowed [expr {$latest_register - $skew_goal}]
set swapped 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name $macro_clock_pins {
    set arrival [get_property [get_pins "[$inst getName]/$name"] arrival_max_rise]
    if {$arrival >= $earliest_allowed} {
      continue
    }
    set gate {}
    foreach iterm [[[$inst findITerm $name] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq "" || [[$gate getMaster] getName] ne $macro_gate_master} {
      continue
    }
    replace_cell [$gate getName] $slow_gate_master
    incr swapped
  }
}
puts "macro clock gates taken to $slow_gate_master: $swapped"

set earliest_macro 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach name $macro_clock_pins {
      set arrival [get_property [get_pins "[$inst getName]/$name"] arrival_max_rise]
      set earliest_macro [expr {min($earliest_macro, $arrival)}]
    }
  }
}
puts [format "macro clock pins from %.1f ps, skew %.1f ps" $earliest_macro \
  [expr {$latest_register - min($earliest_register, $earliest_macro)}]]

set report $build_dir/6_eco
report_checks -path_delay max -corner slow -group_path_count $report_paths -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $report.paths.rpt
report_checks -path_delay min -corner fast -group_path_count $report_paths -format full_clock_expanded \
  -digits 1 > $report.hold.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

write_db $build_dir/6_eco.odb
