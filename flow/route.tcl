source [file join [file dirname [info script]] settings.tcl]

define_corners slow fast
read_physical_views
read_corner_timing_views
read_db $build_dir/5_cts.odb
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
source $rc_file
dict for {layer resistance} $top_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route, then repair on its wires
set report $build_dir/6_route
global_route -congestion_report_file $report.congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report.congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
write_db $build_dir/6_groute.odb

# detailed route
detailed_route -output_drc $report.drc.rpt -droute_end_iter 64 -verbose 1
check_antennas

# timing on extracted wires
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_checks -path_delay max -corner slow -group_path_count $report_paths -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $report.paths.rpt
report_checks -path_delay min -corner fast -group_path_count $report_paths -format full_clock_expanded \
  -digits 1 > $report.hold.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area

write_db $build_dir/6_route.odb
write_def $build_dir/6_route.def

# the stage fails on any violation left by the router and on any net without wire
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "unrouted nets: $unrouted"
if {$unrouted > 0} {
  error "$unrouted nets have no wire"
}
if {[file size $report.drc.rpt] > 0} {
  error "the router left violations, listed in $report.drc.rpt"
}
