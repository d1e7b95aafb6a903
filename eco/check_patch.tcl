read_db $::env(ECO_ROUTED_DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]
set new_nets [dict create]
set new_cells [dict create]
set faults {}
set counts [dict create eco_net 0 eco_cell 0 eco_repoint 0 eco_remove 0]

proc fault {text} {
  lappend ::faults $text
}

proc known_net {name} {
  return [expr {[dict exists $::new_nets $name] || [$::block findNet $name] ne "NULL"}]
}

proc eco_net {name} {
  dict incr ::counts eco_net
  if {[$::block findNet $name] ne "NULL" || [dict exists $::new_nets $name]} {
    fault "net $name exists already"
  }
  dict set ::new_nets $name 1
}

proc eco_cell {name master pins} {
  dict incr ::counts eco_cell
  set cell_master [$::db findMaster $master]
  if {$cell_master eq "NULL"} {
    fault "cell $name: no master $master"
    return
  }
  if {[$::block findInst $name] ne "NULL" || [dict exists $::new_cells $name]} {
    fault "cell $name exists already"
  }
  dict set ::new_cells $name 1
  foreach {pin net} $pins {
    if {[$cell_master findMTerm $pin] eq "NULL"} {
      fault "cell $name: $master has no pin $pin"
    }
    if {![known_net $net]} {
      fault "cell $name: no net $net"
    }
  }
}

proc eco_repoint {name pin net} {
  dict incr ::counts eco_repoint
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fault "no cell $name to re-point"
    return
  }
  if {[$inst findITerm $pin] eq "NULL"} {
    fault "cell $name has no pin $pin"
  }
  if {![known_net $net]} {
    fault "$name/$pin: no net $net"
  }
}

proc eco_remove {name} {
  dict incr ::counts eco_remove
  if {[$::block findInst $name] eq "NULL"} {
    fault "no cell $name to remove"
  }
}

source $::env(ECO_PATCH)

dict for {command count} $counts {
  puts "$command: $count"
}
puts "faults: [llength $faults]"
foreach text [lrange $faults 0 19] {
  puts "  $text"
}
if {[llength $faults] > 0} {
  error "the patch does not fit the routed database"
}
