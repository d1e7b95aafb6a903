source [file join [file dirname [info script]] settings.tcl]

# libraries and netlist
read_physical_views
read_timing_views
read_verilog $netlist
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# cell areas, with each flop counted at its scan twin's size, since the swap follows the
# floorplan and placement starts from the twins
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  if {[regexp {^([A-Z]+x[0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> base vt]
      && [dict exists $scan_twins $base]} {
    set twin [$db findMaster "[dict get $scan_twins $base]_$vt"]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# outline: whole rows and sites, rounded up, until the outline is frozen
set core_area [expr {($cell_area + $macro_area) / $start_utilization}]
set rows [expr {int(ceil(sqrt($core_area / $aspect_ratio) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil($core_area / $core_height / $site_width))}]
if {[llength $frozen_outline] == 2} {
  lassign $frozen_outline rows sites
  set core_height [expr {$rows * $row_height}]
}
set core_width [expr {$sites * $site_width}]
set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_margin $core_right [expr {$core_margin + $core_height}]]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um (%d rows of %d sites)" \
  $die_width $die_height $core_width $core_height $rows $sites]
puts [format "cells %.1f um2 with scan flops, macros %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]]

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

# groups along the strip
# Each block has a channel of its own on both sides, and the centre column between
# groups 3 and 4 takes what is left. Blocks are set on a grid of 8 rows and 45 M4
# tracks so that the macro pins lie on tracks.
set macro_width [expr {double([[$db findMaster $macro_master] getWidth]) / $dbu}]
set macro_height [expr {double([[$db findMaster $macro_master] getHeight]) / $dbu}]
set group_pitch [expr {ceil((2 * $min_channel + 2 * $macro_width) / $site_width - 1e-6) * $site_width}]
set half_groups [expr {$group_count / 2}]
set centre_width [expr {$core_width - $group_count * $group_pitch}]
puts [format "groups every %.2f um, channels %.2f um, centre column %.2f um" $group_pitch $min_channel $centre_width]
if {$centre_width < 0} {
  error "the core is too narrow for $group_count groups with $min_channel um channels"
}

set block_bottom [expr {round(($core_margin + ($core_height - 2 * $macro_height) / 2) / $macro_grid_y) * $macro_grid_y}]
set first_west [expr {ceil(($core_left + $min_channel) / $site_width - 1e-6) * $site_width}]
set last_west [expr {floor(($core_right - $min_channel - 2 * $macro_width) / $site_width + 1e-6) * $site_width}]
set block_west {}
for {set group 0} {$group < $group_count} {incr group} {
  if {$group < $half_groups} {
    set west [expr {$first_west + $group * $group_pitch}]
  } else {
    set west [expr {$last_west - ($group_count - 1 - $group) * $group_pitch}]
  }
  lappend block_west $west

  # fill column R0 with pins west, victim column MY with pins east, lane k under lane k+8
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

# ports by bus, bits in ascending order
set ports [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> bus bit]} {
    dict lappend ports $bus [list $bit $name]
  } else {
    dict lappend ports $name [list -1 $name]
  }
}
dict for {bus bits} $ports {
  set ordered {}
  foreach pair [lsort -integer -index 0 $bits] {
    lappend ordered [lindex $pair 1]
  }
  dict set ports $bus $ordered
}
set placed [dict create]

proc take {bus {index -1}} {
  global ports placed
  set names [dict get $ports $bus]
  if {$index >= 0} {
    set names [list [lindex $names $index]]
  }
  foreach name $names {
    dict set placed $name 1
  }
  return $names
}

proc take_rest {pattern} {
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

# Pins stand one pin pitch apart from the first position on, each on a track of the
# edge's layer.
proc pack {edge names first} {
  global edge_pin_layers track_grid pin_length pin_pitch die_height db dbu
  set layer [dict get $edge_pin_layers $edge]
  set width [expr {double([[[$db getTech] findLayer $layer] getWidth]) / $dbu}]
  lassign [dict get $track_grid $layer] x_offset x_pitch y_offset y_pitch
  if {$edge eq "west"} {
    set offset $y_offset
    set pitch $y_pitch
  } else {
    set offset $x_offset
    set pitch $x_pitch
  }
  set index 0
  foreach name $names {
    set position [expr {$first + $index * $pin_pitch}]
    set position [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
    switch $edge {
      north {
        set location [list $position [expr {$die_height - $pin_length / 2}]]
        set size [list $width $pin_length]
      }
      south {
        set location [list $position [expr {$pin_length / 2}]]
        set size [list $width $pin_length]
      }
      west {
        set location [list [expr {$pin_length / 2}] $position]
        set size [list $pin_length $width]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

proc centred {names centre} {
  global pin_pitch
  return [expr {$centre - ([llength $names] - 1) * $pin_pitch / 2}]
}

# north: the lanes of a bank pair over their group, each bit of fill and victim data
# side by side, and a lane's byte masks after each byte
for {set group 0} {$group < $group_count} {incr group} {
  set names {}
  foreach lane [list $group [expr {$group + $group_count}]] {
    for {set byte 0} {$byte < 4} {incr byte} {
      for {set bit 0} {$bit < 8} {incr bit} {
        set index [expr {32 * $lane + 8 * $byte + $bit}]
        lappend names {*}[take slc_fill_data $index] {*}[take slc_victim_data $index]
      }
      lappend names {*}[take slc_victim_mask [expr {4 * $lane + $byte}]]
    }
  }
  set centre [expr {[lindex $block_west $group] + $macro_width}]
  pack north $names [centred $names $centre]
}
set middle [expr {$die_width / 2}]
set names [concat [take_rest slc_fill_*] [take_rest slc_miss_*] [take_rest slc_victim_*]]
pack north $names [centred $names $middle]

# south: beat lane k of both data channels under group k
for {set group 0} {$group < $group_count} {incr group} {
  set names {}
  for {set byte 0} {$byte < 4} {incr byte} {
    for {set bit 0} {$bit < 8} {incr bit} {
      set index [expr {32 * $group + 8 * $byte + $bit}]
      lappend names {*}[take axi_rdata $index] {*}[take axi_wdata $index]
    }
    lappend names {*}[take axi_wstrb [expr {4 * $group + $byte}]]
  }
  set centre [expr {[lindex $block_west $group] + $macro_width}]
  pack south $names [centred $names $centre]
}

# south centre: the clock at the middle, read channels west of it, write channels east
pack south [concat [take clk] [take rst_n]] $middle
set names [concat [take_rest axi_ar*] [take_rest axi_r*]]
pack south $names [expr {$middle - [llength $names] * $pin_pitch}]
set names [concat [take_rest axi_aw*] [take_rest axi_w*] [take_rest axi_b*]]
pack south $names [expr {$middle + 2 * $pin_pitch}]

# west: scan inputs low, ring in the middle, scan outputs high
set names [concat [take_rest scan_in*] [take scan_en] [take_rest ring_*] [take_rest scan_out*]]
pack west $names [centred $names [expr {$die_height / 2}]]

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
