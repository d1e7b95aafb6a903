source [file join [file dirname [info script]] .. flow settings.tcl]

set views_dir build/views
if {[info exists ::env(VIEWS_DIR)]} {
  set views_dir $::env(VIEWS_DIR)
}
set database $build_dir/7_final.odb
if {[info exists ::env(VIEWS_DATABASE)]} {
  set database $::env(VIEWS_DATABASE)
}
set corner $::env(CORNER)

# one corner a session, so that no view can take the delays of another corner
read_physical_views
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $database
read_sdc constraints/views_shift.sdc

# The parasitics do not depend on the mode, so the functional view's extraction of this
# corner is read back rather than extracted again.
read_spef $views_dir/$design.$corner.spef

# Every register must see both clock edges through its clock gates, which scan_en holds open.
# A timer that stops the rising edge at a gate whose test enable is high would write a view
# without the arcs of the registers behind it.
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      incr unclocked
      break
    }
  }
}
puts "register clock pins without both clock edges: $unclocked"
if {$unclocked > 0} {
  error "$unclocked register clock pins see only one clock edge"
}

write_timing_model -library_name ${design}_shift_$corner $views_dir/$design.shift_$corner.lib
