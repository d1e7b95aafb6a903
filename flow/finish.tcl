source [file join [file dirname [info script]] settings.tcl]

read_physical_views
read_timing_views
read_db $build_dir/6_eco.odb

# filler and supplies
filler_placement $filler_cells
global_connect
check_placement -verbose

# final checks
set antennas [check_antennas]
puts "antenna violations: $antennas"
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "unrouted nets: $unrouted"

# A Verilog module holds cells and nets in one name space, so a cell named like a net
# makes the written netlist unreadable.
set net_names [dict create]
foreach net [[ord::get_db_block] getNets] {
  dict set net_names [$net getName] 1
}
set clashes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $net_names [$inst getName]]} {
    lappend clashes [$inst getName]
  }
}
puts "cells named like a net: [llength $clashes]"

write_db $build_dir/7_final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# GDS by the open layout viewer, with the kit's cell layouts
# The macro has no layout in the kit, so it stays an empty cell of its LEF name.
exec klayout -zz -rd def_file=$build_dir/final.def \
  -rd lef_files=[join [concat [list $tech_lef] $cell_lefs [list $macro_lef]] " "] \
  -rd gds_files=[join $cell_gds " "] \
  -rd tech_file=$layer_tech \
  -rd empty_cells=$macro_master \
  -rd out_file=$build_dir/final.gds \
  -r [file join [file dirname [info script]] merge_gds.py] >@ stdout 2>@ stderr

if {$unrouted > 0 || $antennas > 0 || [llength $clashes] > 0} {
  error "$unrouted unrouted nets, $antennas antenna violations, [llength $clashes] cells named like a net ([lrange $clashes 0 4])"
}
