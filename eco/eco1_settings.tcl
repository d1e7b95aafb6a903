source [file join [file dirname [info script]] .. flow settings.tcl]

# databases and patch
set release_dir build/layout
set eco_dir build/eco/layout
set patch_file build/eco/patch/patch.tcl
if {[info exists ::env(ECO_LAYOUT_DIR)]} {
  set eco_dir $::env(ECO_LAYOUT_DIR)
}
if {[info exists ::env(ECO_PATCH)]} {
  set patch_file $::env(ECO_PATCH)
}

# seed places of new cells
# Nets with more pins than this, such as resets and enables of a whole unit, say nothing
# about where a cell belongs and are left out of the centroid.
set seed_rounds 30
set seed_pin_limit 32

# new pins that a released net may take when a nearer copy of its value is found
set tap_limit 4

# a released net whose new pins number at least this drives them through a buffer
set load_buffer_pins 5
set load_buffer_master BUFx6f_ASAP7_75t_SL

# hold margin of the ECO's repair, which runs on extracted wires after detailed routing
# The release's 16 ps holds 6 ps for the top, 2.9 ps between the flow and sign-off, 3.3 ps
# of spread between layouts and 3.8 ps lost from global to detailed routing. The last two do
# not apply to a repair on the ECO's own extracted wires. A margin above the release's own
# worst hold (10.2 ps in the flow) pads released paths that the ECO never touched: at 12 ps
# the repair added about 1,830 hold buffers along the whole strip.
set eco_hold_margin 9

# further options of the hold repair, which belong to the layout tool (ECO_HOLD_OPTIONS)
set eco_hold_options {}
if {[info exists ::env(ECO_HOLD_OPTIONS)]} {
  source $::env(ECO_HOLD_OPTIONS)
}

# scan
# A chain takes a new flop only while it is shorter than the shortest chain plus this.
set chain_tolerance 2

# clock
set leaf_added_limit 4

# names of cells and nets that the stage script adds itself
set eco_prefix eco1

# names as the database holds them, with the brackets inside a name escaped
proc db_name {name} {
  return [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
}

proc find_net {name} {
  global block
  foreach candidate [list $name [db_name $name] [string map {\\[ [ \\] ]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "no net $name in the database"
}

proc find_inst {name} {
  global block
  foreach candidate [list $name [db_name $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "no cell $name in the database"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Connections go through these two, which keep the list of nets whose pins changed.
# Port nets and the clock trunk are held against repair, so the hold is lifted for the
# edit alone.
proc detach {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  set inst [$iterm getInst]
  set held [list [$net isDoNotTouch] [$inst isDoNotTouch]]
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch [lindex $held 0]
  $inst setDoNotTouch [lindex $held 1]
  dict set ::touched_nets [$net getName] 1
}

proc attach {iterm net} {
  detach $iterm
  set inst [$iterm getInst]
  set held [list [$net isDoNotTouch] [$inst isDoNotTouch]]
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch [lindex $held 0]
  $inst setDoNotTouch [lindex $held 1]
  dict set ::touched_nets [$net getName] 1
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# place, orientation, master and signal nets of every cell, to compare before and after a step
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend nets [[$iterm getMTerm] getName] [[$iterm getNet] getName]
      }
    }
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] $nets]
  }
  return $places
}

# nets of the cells that are new, gone, or changed in place, master or connections
proc changed_nets {before} {
  set nets [dict create]
  set now [cell_places]
  dict for {name state} $now {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      foreach {pin net} [lindex $state 4] {
        dict set nets $net 1
      }
    }
    if {[dict exists $before $name] && [dict get $before $name] ne $state} {
      foreach {pin net} [lindex [dict get $before $name] 4] {
        dict set nets $net 1
      }
    }
  }
  dict for {name state} $before {
    if {![dict exists $now $name]} {
      foreach {pin net} [lindex $state 4] {
        dict set nets $net 1
      }
    }
  }
  set result {}
  foreach name [dict keys $nets] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend result $net
    }
  }
  return $result
}

# timing figures of each corner
proc report_corners {} {
  foreach corner {slow fast} {
    puts [format "%s corner: worst setup slack %.1f, worst hold slack %.1f" $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}

# every released cell held in place around a legalization
proc legalize_new_cells {released} {
  set statuses [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $released [$inst getName]]} {
      dict set statuses $inst [$inst getPlacementStatus]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    }
  }
  detailed_placement
  dict for {inst status} $statuses {
    $inst setPlacementStatus $status
  }
}

# Repair may size a cell that stood before it, which keeps its place. Where the larger
# cell no longer fits between its neighbours it gets its old master back, because a
# legalization would have to move it.
proc restore_sizes {before} {
  set block [ord::get_db_block]
  set rows [dict create]
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    if {[[$inst getMaster] getName] ne [lindex [dict get $before $name] 3]} {
      lappend resized $inst
    }
  }
  set core [$block getCoreArea]
  set restored 0
  foreach inst $resized {
    set box [$inst getBBox]
    set fits [expr {[$box xMax] <= [$core xMax]}]
    foreach item [dict get $rows [$box yMin]] {
      lassign $item x0 x1 other
      if {$other ne $inst && $x0 < [$box xMax] && $x1 > [$box xMin]} {
        set fits 0
      }
    }
    if {!$fits} {
      $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $before [$inst getName]] 3]]
      incr restored
    }
  }
  puts "cells resized by repair: [llength $resized], of them given their old size back: $restored"
}

# A released cell that moved, turned or vanished fails the stage. Cells that the patch
# removes are expected to be gone.
proc check_released {released removed} {
  set moved {}
  set missing {}
  dict for {name place} $released {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      if {[lsearch -exact $removed $name] < 0} {
        lappend missing $name
      }
      continue
    }
    if {[lrange [list {*}[$inst getLocation] [$inst getOrient]] 0 2] ne [lrange $place 0 2]} {
      lappend moved $name
    }
  }
  puts "released cells checked: [dict size $released], moved [llength $moved], gone [llength $missing], removed by the patch [llength $removed]"
  if {[llength $moved] > 0 || [llength $missing] > 0} {
    error "released cells moved ([lrange $moved 0 4]) or gone ([lrange $missing 0 4])"
  }
}

# nets that carry the same value as a net (or its complement), through the buffers and
# inverters of its released fan-out tree
proc same_value_nets {net new_set {want_inverted 0}} {
  set found [expr {$want_inverted ? {} : [list $net]}]
  set pending [list [list $net 0 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry current inverted depth
    if {$depth >= 8} {
      continue
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $new_set $inst]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        set flips 0
      } elseif {[regexp {^INV} $master]} {
        set flips 1
      } else {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set next [$output getNet]
          set next_inverted [expr {$inverted ^ $flips}]
          if {$next_inverted == $want_inverted} {
            lappend found $next
          }
          lappend pending [list $next $next_inverted [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}
