source [file join [file dirname [info script]] settings.tcl]

# libraries and netlist
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# cell areas, with each flop counted at its scan twin's size
set cell_area 0.0
set centre_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    lappend macros $inst
    continue
  }
  set area [master_area $master]
  if {[regexp {^([A-Z]+x[0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> base vt]
      && [dict exists $scan_twins $base]} {
    set area [master_area [$db findMaster "[dict get $scan_twins $base]_$vt"]]
  }
  set cell_area [expr {$cell_area + $area}]
  foreach unit $centre_units {
    if {[string first "$unit." [$inst getName]] == 0 || [string first "$unit/" [$inst getName]] == 0} {
      set centre_area [expr {$centre_area + $area}]
      break
    }
  }
}
if {$centre_area == 0.0} {
  error "no cell of the match cluster ($centre_units) found in $netlist"
}

# outline
set core_area [expr {($cell_area + $macro_area) / $start_utilization}]
set core_height [snap [expr {sqrt($core_area / $aspect_ratio)}] [expr {2 * $row_height}]]
set core_width [snap [expr {$core_area / $core_height}] $macro_pitch_x]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts [format "cells %.1f um2 (scan flops included), macros %.1f um2, match cluster %.1f um2" \
  $cell_area $macro_area $centre_area]

# tracks
dict for {layer grid} $track_grid {
  lassign $grid x_offset x_pitch y_offset y_pitch
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
foreach y_offset $m2_row_offsets {
  make_tracks M2 -x_offset [lindex $m2_x 0] -x_pitch [lindex $m2_x 1] -y_offset $y_offset -y_pitch $row_height
}

# macros by lane
set fill_macros [dict create]
set victim_macros [dict create]
foreach inst $macros {
  set name [$inst getName]
  if {[$inst getMaster] ne [$db findMaster $macro_master]} {
    error "unexpected block $name of [[$inst getMaster] getName]"
  }
  if {[regexp $fill_macro_regexp $name -> lane]} {
    dict set fill_macros $lane $inst
  } elseif {[regexp $victim_macro_regexp $name -> lane]} {
    dict set victim_macros $lane $inst
  } else {
    error "macro $name belongs to neither the fill nor the victim path"
  }
}
set lane_count [expr {2 * $group_count}]
if {[dict size $fill_macros] != $lane_count || [dict size $victim_macros] != $lane_count} {
  error "expected $lane_count fill and $lane_count victim macros"
}

# group slots along the strip
# The match cluster gets a centre slot as wide as its share of the cells needs at the
# average utilization, and the eight lane-pair groups share the rest equally.
set macro_width [expr {double([[$db findMaster $macro_master] getWidth]) / $dbu}]
set macro_height [expr {double([[$db findMaster $macro_master] getHeight]) / $dbu}]
set free_utilization [expr {$cell_area / ($core_width * $core_height - $macro_area)}]
set centre_width [snap [expr {$centre_area / ($free_utilization * $core_height)}] $macro_pitch_x]
set slot_width [expr {($core_width - $centre_width) / $group_count}]
set channel [expr {$slot_width - 2 * $macro_width - 2 * $macro_halo}]
puts [format "slots: group %.3f um, centre %.3f um, channel %.3f um" $slot_width $centre_width $channel]
if {$channel < $min_channel} {
  error [format "channel of %.2f um is under %.1f um" $channel $min_channel]
}

set half_groups [expr {$group_count / 2}]
proc slot_left {group} {
  global core_margin slot_width centre_width half_groups
  set left [expr {$core_margin + $group * $slot_width}]
  if {$group >= $half_groups} {
    set left [expr {$left + $centre_width}]
  }
  return $left
}
set centre_left [expr {$core_margin + $half_groups * $slot_width}]

# fill column R0 with pins west, victim column MY with pins east, lane k under lane k+8
set block_bottom [snap [expr {$core_margin + ($core_height - 2 * $macro_height) / 2}] $macro_pitch_y]
for {set group 0} {$group < $group_count} {incr group} {
  set west [snap [expr {[slot_left $group] + $slot_width / 2 - $macro_width}] $macro_pitch_x]
  foreach lane [list $group [expr {$group + $group_count}]] row {0 1} {
    set y [expr {$block_bottom + $row * $macro_height}]
    place_macro -macro_name [[dict get $fill_macros $lane] getName] -location [list $west $y] -orientation R0
    place_macro -macro_name [[dict get $victim_macros $lane] getName] \
      -location [list [expr {$west + $macro_width}] $y] -orientation MY
  }
}
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# rows and taps
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins by side and slot
set die_top $die_height
proc bus_bit {name} {
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> bus bit]} {
    return [list $bus $bit]
  }
  return [list $name -1]
}

set ports [dict create]
foreach bterm [$block getBTerms] {
  lassign [bus_bit [$bterm getName]] bus bit
  dict lappend ports $bus [list $bit [$bterm getName]]
}
dict for {bus bits} $ports {
  set ordered {}
  foreach pair [lsort -integer -index 0 $bits] {
    lappend ordered [lindex $pair 1]
  }
  dict set ports $bus $ordered
}
set placed [dict create]

proc take {bus {from 0} {count -1}} {
  global ports placed
  set bits [dict get $ports $bus]
  if {$count < 0} {
    set count [llength $bits]
  }
  set names [lrange $bits $from [expr {$from + $count - 1}]]
  foreach name $names {
    dict set placed $name 1
  }
  return $names
}

proc take_prefix {pattern} {
  global ports placed
  set names {}
  foreach bus [lsort [dict keys $ports $pattern]] {
    foreach name [dict get $ports $bus] {
      if {![dict exists $placed $name]} {
        dict set placed $name 1
        lappend names $name
      }
    }
  }
  return $names
}

# Pins of one range alternate between the edge's two layers, and each is set on a track
# of its own layer.
proc spread {edge names low high} {
  global edge_pin_layers track_grid pin_length die_top
  set layers [dict get $edge_pin_layers $edge]
  set count [llength $names]
  set step [expr {($high - $low) / $count}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % 2}]]
    lassign [dict get $track_grid $layer] x_offset x_pitch y_offset y_pitch
    set position [expr {$low + ($index + 0.5) * $step}]
    if {$edge eq "west"} {
      set offset $y_offset
      set pitch $y_pitch
    } else {
      set offset $x_offset
      set pitch $x_pitch
    }
    set position [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
    switch $edge {
      north {set location [list $position [expr {$die_top - $pin_length / 2}]]}
      south {set location [list $position [expr {$pin_length / 2}]]}
      west {set location [list [expr {$pin_length / 2}] $position]}
    }
    if {$edge eq "west"} {
      set size [list $pin_length [layer_width $layer]]
    } else {
      set size [list [layer_width $layer] $pin_length]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

proc layer_width {layer} {
  global db dbu
  return [expr {double([[[$db getTech] findLayer $layer] getWidth]) / $dbu}]
}

# north: each lane's fill and victim bits interleaved, its byte masks after each byte
for {set group 0} {$group < $group_count} {incr group} {
  set left [slot_left $group]
  set names {}
  foreach lane [list $group [expr {$group + $group_count}]] {
    for {set byte 0} {$byte < 4} {incr byte} {
      for {set bit 0} {$bit < 8} {incr bit} {
        set index [expr {32 * $lane + 8 * $byte + $bit}]
        lappend names {*}[take slc_fill_data $index 1] {*}[take slc_victim_data $index 1]
      }
      lappend names {*}[take slc_victim_mask [expr {4 * $lane + $byte}] 1]
    }
  }
  spread north $names [expr {$left + $pin_slot_margin}] [expr {$left + $slot_width - $pin_slot_margin}]
}
set names [concat [take_prefix slc_fill_*] [take_prefix slc_miss_*] [take_prefix slc_victim_*]]
spread north $names [expr {$centre_left + $pin_slot_margin}] [expr {$centre_left + $centre_width - $pin_slot_margin}]

# south: beat lane k of both data channels under group k
for {set group 0} {$group < $group_count} {incr group} {
  set left [slot_left $group]
  set names {}
  for {set byte 0} {$byte < 4} {incr byte} {
    for {set bit 0} {$bit < 8} {incr bit} {
      set index [expr {32 * $group + 8 * $byte + $bit}]
      lappend names {*}[take axi_rdata $index 1] {*}[take axi_wdata $index 1]
    }
    lappend names {*}[take axi_wstrb [expr {4 * $group + $byte}] 1]
  }
  spread south $names [expr {$left + $pin_slot_margin}] [expr {$left + $slot_width - $pin_slot_margin}]
}

# south centre: read channels west of the clock, write channels east of it
set middle [expr {$die_width / 2}]
spread south [concat [take clk] [take rst_n]] [expr {$middle - 0.5}] [expr {$middle + 0.5}]
spread south [concat [take_prefix axi_ar*] [take_prefix axi_r*]] [expr {$centre_left + $pin_slot_margin}] [expr {$middle - 1.0}]
spread south [concat [take_prefix axi_aw*] [take_prefix axi_w*] [take_prefix axi_b*]] \
  [expr {$middle + 1.0}] [expr {$centre_left + $centre_width - $pin_slot_margin}]

# west: scan inputs low, ring in the middle, scan outputs high
set names [concat [take_prefix scan_in*] [take scan_en] [take_prefix ring_*] [take_prefix scan_out*]]
spread west $names $core_margin [expr {$die_top - $core_margin}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {![dict exists $placed [$bterm getName]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports with no side: [lrange $unplaced 0 20]"
}

# routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
