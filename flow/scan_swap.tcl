source [file join [file dirname [info script]] settings.tcl]

read_physical_views
read_timing_views
read_db $build_dir/2_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# flops that have no scan twin would leave holes in the chains
set flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match "DFF*" $master]} {
    continue
  }
  if {[regexp {^([A-Z]+x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> base vt] && [dict exists $scan_twins $base]} {
    lappend flops $inst [$db findMaster "[dict get $scan_twins $base]_$vt"]
  } else {
    lappend plain "[$inst getName] ($master)"
  }
}
if {[llength $plain] > 0} {
  error "[llength $plain] flops have no scan twin, such as [lrange $plain 0 4]"
}

# Each flop is rebuilt under its own name on the twin. SI loops back to the flop's own
# QN until the chains are stitched after global placement.
foreach {inst twin} $flops {
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  $inst rename "${name}_plain"
  set scan [odb::dbInst_create $block $twin $name]
  odb::dbInst_destroy $inst
  foreach pin {CLK D QN} {
    [$scan findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets QN]
}
puts "scan flops: [expr {[llength $flops] / 2}]"

global_connect

write_db $build_dir/3_scan.odb
write_def $build_dir/3_scan.def
