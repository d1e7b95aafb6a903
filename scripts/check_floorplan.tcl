source [file join [file dirname [info script]] .. flow settings.tcl]

set def_file $build_dir/4_place.def
if {[info exists ::env(CHECK_DEF)]} {
  set def_file $::env(CHECK_DEF)
}
set limits_file signoff/$design.limits.toml

read_physical_views
read_def $def_file

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# outline and utilization
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set ratio [expr {$core_width / $core_height}]
if {abs($ratio - $aspect_ratio) > 0.05 * $aspect_ratio} {
  fail [format "core is %.1f x %.1f um, a ratio of %.2f against %.1f" $core_width $core_height $ratio $aspect_ratio]
}

set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
  if {![$inst isPlaced]} {
    fail "[$inst getName] is not placed"
  }
}
set utilization [expr {$cell_area / ($core_width * $core_height)}]
lassign $utilization_limits low high
if {$utilization < $low || $utilization > $high} {
  fail [format "utilization %.1f%% lies outside %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
}
puts [format "core %.2f x %.2f um, utilization %.1f%%, %d macros" $core_width $core_height [expr {100 * $utilization}] [llength $macros]]

# macros: count, orientation, groups in bank order
set groups [dict create]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {[regexp $fill_macro_regexp $name -> lane]} {
    set column fill
    set wanted R0
  } elseif {[regexp $victim_macro_regexp $name -> lane]} {
    set column victim
    set wanted MY
  } else {
    fail "macro $name belongs to neither path"
    continue
  }
  if {$orient ne $wanted} {
    fail "$column macro of lane $lane is $orient, not $wanted"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "$column macro of lane $lane lies outside the core"
  }
  dict set groups [expr {$lane % $group_count}] $column [expr {$lane / $group_count}] $box
}
if {[llength $macros] != 4 * $group_count} {
  fail "[llength $macros] macros, not [expr {4 * $group_count}]"
}

set centres {}
set previous_east -1
for {set group 0} {$group < $group_count} {incr group} {
  if {![dict exists $groups $group fill 0] || ![dict exists $groups $group fill 1]
      || ![dict exists $groups $group victim 0] || ![dict exists $groups $group victim 1]} {
    fail "group $group is incomplete"
    lappend centres 0
    continue
  }
  set fill [dict get $groups $group fill 0]
  set victim [dict get $groups $group victim 0]
  if {[$fill xMax] != [$victim xMin] || [$fill xMin] != [[dict get $groups $group fill 1] xMin]
      || [$victim xMin] != [[dict get $groups $group victim 1] xMin]} {
    fail "group $group is not a 2 x 2 block with the fill column west of the victim column"
  }
  if {[[dict get $groups $group fill 1] yMin] != [$fill yMax]} {
    fail "group $group does not stack lane $group under lane [expr {$group + $group_count}]"
  }
  if {$previous_east < 0} {
    set gap [um [expr {[$fill xMin] - [$core xMin]}]]
    set wanted $min_channel
  } else {
    set gap [um [expr {[$fill xMin] - $previous_east}]]
    set wanted [expr {2 * $min_channel}]
  }
  if {$gap < $wanted - 1e-3} {
    fail [format "gap west of group %d is %.2f um, under %.1f um" $group $gap $wanted]
  }
  set previous_east [$victim xMax]
  lappend centres [expr {([$fill xMin] + [$victim xMax]) / 2}]
}

if {$previous_east >= 0 && [um [expr {[$core xMax] - $previous_east}]] < $min_channel - 1e-3} {
  fail "gap east of the last group is under $min_channel um"
}

# keep-outs: no row and no cell within the halo of a macro
set halo [expr {round($macro_halo * $dbu)}]
proc inside_halo {box} {
  global macros halo
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$box xMax] > [$keep xMin] - $halo
        && [$box yMin] < [$keep yMax] + $halo && [$box yMax] > [$keep yMin] - $halo} {
      return [$macro getName]
    }
  }
  return ""
}
foreach row [$block getRows] {
  set macro [inside_halo [$row getBBox]]
  if {$macro ne ""} {
    fail "row [$row getName] runs within the halo of $macro"
  }
}
set intruders 0
foreach inst $cells {
  if {[inside_halo [$inst getBBox]] ne ""} {
    incr intruders
  }
}
if {$intruders > 0} {
  fail "$intruders cells lie within the halo of a macro"
}

# pins: side, lane above its group, layers
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set top [[$tech findLayer $top_signal_layer] getRoutingLevel]
proc nearest_group {x} {
  global centres
  set best 0
  for {set group 1} {$group < [llength $centres]} {incr group} {
    if {abs($x - [lindex $centres $group]) < abs($x - [lindex $centres $best])} {
      set best $group
    }
  }
  return $best
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
          fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  if {[llength $pins] != 1} {
    fail "port $name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [$box getTechLayer]
  if {[$layer getRoutingLevel] > $top || [$layer getRoutingLevel] < 2} {
    fail "port $name is on [$layer getName]"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } else {
    set side east
  }
  switch -glob $name {
    slc_* {set wanted north}
    axi_* {set wanted south}
    clk - rst_n {set wanted south}
    ring_* - scan_* {set wanted west}
    default {set wanted none}
  }
  if {$side ne $wanted} {
    fail "port $name is on the $side side, not $wanted"
    continue
  }
  set lane -1
  if {[regexp {^slc_(fill|victim)_data\[([0-9]+)\]$} $name -> - bit]} {
    set lane [expr {($bit / 32) % $group_count}]
  } elseif {[regexp {^slc_victim_mask\[([0-9]+)\]$} $name -> bit]} {
    set lane [expr {($bit / 4) % $group_count}]
  } elseif {[regexp {^axi_[rw]data\[([0-9]+)\]$} $name -> bit]} {
    set lane [expr {$bit / 32}]
  } elseif {[regexp {^axi_wstrb\[([0-9]+)\]$} $name -> bit]} {
    set lane [expr {$bit / 4}]
  }
  if {$lane >= 0 && [nearest_group $x] != $lane} {
    fail "port $name lies over group [nearest_group $x], not $lane"
  }
  if {$name eq $core_clock_port && abs($x - $middle) > 5 * $dbu} {
    fail [format "clock port lies %.1f um from mid-south" [um [expr {$x - $middle}]]]
  }
}

# routing layers: the flow's settings against the locked limits
set limits [read [open $limits_file]]
if {![regexp {\n\s*top_layer\s*=\s*"(M[0-9])"} $limits -> limit_top]
    || ![regexp {\n\s*top_supply_layer\s*=\s*"(M[0-9])"} $limits -> limit_supply]} {
  fail "$limits_file gives no routing layers"
} else {
  if {[lindex [split $signal_layers -] end] ne $limit_top || $top_signal_layer ne $limit_top} {
    fail "signal layers $signal_layers end above or below $limit_top"
  }
  if {[lindex [split $clock_layers -] end] ne $limit_top} {
    fail "clock layers $clock_layers end above or below $limit_top"
  }
  if {$supply_pin_layer ne $limit_supply} {
    fail "supply pins on $supply_pin_layer, not $limit_supply"
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  foreach wire [list [$net getWire]] {
    if {$wire eq "NULL"} {
      continue
    }
    foreach shape [$wire getShapes] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getRoutingLevel] > $top} {
        fail "net [$net getName] is routed on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}

# scan chains from each scan input to its scan output, through the buffers and
# inverters that repair puts on them
proc scan_successors {net} {
  global scan_out_port
  set found {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match "$scan_out_port\\\[*" [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list cell $inst]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list cell $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# clock port behind a flop or latch, and the driver behind buffers
proc driver_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return [list cell $driver]
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

proc clock_port {inst} {
  for {set depth 0} {$depth < 16} {incr depth} {
    lassign [driver_of [[$inst findITerm CLK] getNet]] kind item
    if {$kind ne "cell"} {
      return $item
    }
    set inst $item
  }
  return ""
}

set scan_flops 0
foreach inst $cells {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set lengths {}
set stitched 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "$scan_in_port\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no scan input $chain"
    continue
  }
  set net [$port getNet]
  set length 0
  set end ""
  set latches 0
  set last ""
  while {1} {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      fail "chain $chain splits or stops after $length cells"
      break
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} {
      set end $item
      break
    }
    set master [[$item getMaster] getName]
    set clock [clock_port $item]
    if {[string match SDF* $master]} {
      incr length
      set net [[$item findITerm QN] getNet]
      set last $item
      if {$clock eq $ring_clock_port && ($chain != 0 || $latches > 0)} {
        fail "ring flop [$item getName] is not at the head of chain 0"
      }
    } else {
      incr latches
      set net [[$item findITerm Q] getNet]
      if {$chain != 0 || $clock ne $ring_clock_port} {
        fail "lockup latch [$item getName] stands in chain $chain on clock '$clock'"
      }
    }
    if {$length > $scan_flops} {
      fail "chain $chain loops"
      break
    }
  }
  if {$end ne "" && $end ne "$scan_out_port\[$chain\]"} {
    fail "chain $chain ends at $end"
  }

  # no chain ends on the first stage of a synchronizer
  if {$last ne ""} {
    lassign [driver_of [[$last findITerm D] getNet]] kind item
    if {($kind eq "port" && [lsearch -exact $async_inputs $item] >= 0)
        || ($kind eq "cell" && [string match SDF* [[$item getMaster] getName]] && [clock_port $item] ne [clock_port $last])} {
      fail "chain $chain ends on [$last getName], the first stage of a synchronizer"
    }
  }
  lappend lengths $length
  incr stitched $length
}
if {$stitched != $scan_flops} {
  fail "$stitched of $scan_flops scan flops are on chains"
}
if {[llength $lengths] > 0} {
  set lengths [lsort -integer $lengths]
  if {[lindex $lengths end] - [lindex $lengths 0] > 1} {
    fail "chain lengths run from [lindex $lengths 0] to [lindex $lengths end]"
  }
  puts "scan chains: [llength $lengths], [lindex $lengths 0] to [lindex $lengths end] flops"
}

if {$failures > 0} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check passed"
exit 0
