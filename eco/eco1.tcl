source [file join [file dirname [info script]] eco1_settings.tcl]

if {![info exists ::env(ECO_STAGE)] || $::env(ECO_STAGE) ni {place route}} {
  error "ECO_STAGE must be place or route"
}
set stage $::env(ECO_STAGE)
file mkdir $eco_dir
set touched_nets [dict create]

if {$stage eq "place"} {
  read_physical_views
  read_timing_views
  read_db $release_dir/6_route.odb
  set block [ord::get_db_block]
  set db [ord::get_db]
  set released [cell_places]
  set clock_net [[$block findBTerm $core_clock_port] getNet]

  # patch commands
  # A new flop's clock pin on the clock port waits for a leaf of the tree.
  set new_nets {}
  set new_cells {}
  set removals {}
  set repointed 0
  set waiting_clocks {}

  proc eco_net {name} {
    global block new_nets
    if {[$block findNet $name] ne "NULL"} {
      error "net $name is already in the database"
    }
    lappend new_nets [odb::dbNet_create $block $name]
  }

  proc eco_cell {name master pins} {
    global block db new_cells waiting_clocks clock_net
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
      error "no master $master for cell $name"
    }
    set name [db_name $name]
    if {[$block findInst $name] ne "NULL"} {
      error "cell $name is already in the database"
    }
    set inst [odb::dbInst_create $block $cell $name]
    foreach {pin net_name} $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "$master has no pin $pin"
      }
      set net [find_net $net_name]
      if {$net eq $clock_net} {
        lappend waiting_clocks $inst
        continue
      }
      attach $iterm $net
    }
    lappend new_cells $inst
  }

  proc eco_repoint {inst_name pin net_name} {
    global repointed
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$inst_name has no pin $pin"
    }
    attach $iterm [find_net $net_name]
    incr repointed
  }

  proc eco_remove {inst_name} {
    global removals
    lappend removals [find_inst $inst_name]
  }

  # 1. edits
  source $patch_file

  set removed {}
  foreach inst $removals {
    set name [$inst getName]
    set outputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          error "$name still drives [$net getName]"
        }
        lappend outputs $net
      }
      detach $iterm
    }
    odb::dbInst_destroy $inst
    foreach net $outputs {
      odb::dbNet_destroy $net
    }
    lappend removed $name
  }

  # every new net has one driver, and every input of a new cell a net
  foreach net $new_nets {
    set drivers [llength [$net getBTerms]]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      } else {
        incr loads
      }
    }
    if {$drivers != 1} {
      error "new net [$net getName] has $drivers drivers"
    }
    if {$loads == 0} {
      puts "warning: new net [$net getName] has no load"
    }
  }
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && $pin ne "CLK"} {
        error "input $pin of new cell [$inst getName] is not connected"
      }
    }
  }

  set masters [dict create]
  set flops {}
  foreach inst $new_cells {
    set master [[$inst getMaster] getName]
    dict incr masters $master
    if {[$inst findITerm CLK] ne "NULL"} {
      if {![string match DFF* $master]} {
        error "new cell [$inst getName] ($master) is clocked but no flop"
      }
      if {[lsearch -exact $waiting_clocks $inst] < 0} {
        error "new flop [$inst getName] is not clocked from $core_clock_port"
      }
      lappend flops $inst
    }
  }
  set new_names [dict create]
  foreach net $new_nets {
    dict set new_names [$net getName] 1
  }
  set taps 0
  foreach name [dict keys $touched_nets] {
    if {![dict exists $new_names $name]} {
      incr taps
    }
  }
  puts "new nets: [llength $new_nets], new cells: [llength $new_cells], of them flops: [llength $flops]"
  dict for {master count} $masters {
    puts "  $master: $count"
  }
  puts "released nets tapped or changed: $taps, pins moved: $repointed, cells removed: [llength $removed]"

  # seed places at the centroid of the pins that each new cell connects to
  # Pins of other new cells count from the second round on, at their latest places. A flop
  # is drawn by the cells that drive it alone, so that a flag settling late in its cycle is
  # registered at its source and not pulled towards its loads.
  set core [$block getCoreArea]
  set new_set [dict create]
  foreach inst $new_cells {
    dict set new_set $inst 1
  }
  set flop_set [dict create]
  foreach inst $flops {
    dict set flop_set $inst 1
  }
  # A released net that is one copy of a widely buffered value, such as a leaf of the core
  # reset, says nothing about where a new cell belongs either.
  set wide_nets [dict create]
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $wide_nets [$net getName]]} {
        continue
      }
      set driver [driver_of $net]
      if {$driver eq "NULL" || [dict exists $new_set [$driver getInst]]} {
        continue
      }
      set root $net
      for {set depth 0} {$depth < 8} {incr depth} {
        set source [driver_of $root]
        if {$source eq "NULL" || ![regexp {^(BUF|HB|INV)} [[[$source getInst] getMaster] getName]]} {
          break
        }
        set input ""
        foreach pin [[$source getInst] getITerms] {
          if {[$pin isInputSignal]} {
            set input $pin
            break
          }
        }
        if {$input eq "" || [$input getNet] eq "NULL"} {
          break
        }
        set root [$input getNet]
      }
      set sinks 0
      foreach copy [concat [same_value_nets $root $new_set] [same_value_nets $root $new_set 1]] {
        incr sinks [llength [$copy getITerms]]
      }
      if {$sinks > $seed_pin_limit} {
        dict set wide_nets [$net getName] 1
      }
    }
  }
  puts "released nets left out of the seeds as widely buffered values: [dict size $wide_nets]"
  set seeds [dict create]
  for {set round 0} {$round < $seed_rounds} {incr round} {
    foreach inst $new_cells {
      set xs 0
      set ys 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        if {[dict exists $flop_set $inst] && [$iterm isOutputSignal]} {
          continue
        }
        if {[dict exists $wide_nets [$net getName]]} {
          continue
        }
        set others [$net getITerms]
        if {[llength $others] + [llength [$net getBTerms]] > $seed_pin_limit} {
          continue
        }
        foreach other $others {
          set cell [$other getInst]
          if {$cell eq $inst} {
            continue
          }
          if {[dict exists $new_set $cell]} {
            if {![dict exists $seeds $cell]} {
              continue
            }
            lassign [dict get $seeds $cell] x y
          } else {
            lassign [centre $cell] x y
          }
          incr xs $x
          incr ys $y
          incr count
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
          incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
      if {$count > 0} {
        dict set seeds $inst [list [expr {$xs / $count}] [expr {$ys / $count}]]
      }
    }
  }
  foreach inst $new_cells {
    if {![dict exists $seeds $inst]} {
      error "new cell [$inst getName] connects to nothing placed"
    }
    lassign [dict get $seeds $inst] x y
    set master [$inst getMaster]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  global_connect

  write_db $eco_dir/eco_1_edit.odb

  # 2. scan flops and their chains
  # Each new flop is rebuilt under its own name on its scan twin, as the release's scan
  # step did, so that its place and nets carry over.
  set scan_flops {}
  foreach inst $flops {
    set master [[$inst getMaster] getName]
    if {![regexp {^([A-Z]+x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> base vt] || ![dict exists $scan_twins $base]} {
      error "new flop [$inst getName] ($master) has no scan twin"
    }
    set name [$inst getName]
    set nets [dict create]
    foreach pin {D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        dict set nets $pin $net
      }
      detach [$inst findITerm $pin]
    }
    if {![dict exists $nets QN]} {
      set net [odb::dbNet_create $block "${eco_prefix}_scan_[llength $scan_flops]"]
      dict set nets QN $net
      lappend new_nets $net
    }
    lassign [$inst getLocation] x y
    $inst rename "${name}_plain"
    set scan [odb::dbInst_create $block [$db findMaster "[dict get $scan_twins $base]_$vt"] $name]
    odb::dbInst_destroy $inst
    $scan setLocation $x $y
    $scan setPlacementStatus PLACED
    dict for {pin net} $nets {
      attach [$scan findITerm $pin] $net
    }
    lappend scan_flops $scan
    set new_cells [lreplace $new_cells [lsearch -exact $new_cells $inst] [lsearch -exact $new_cells $inst] $scan]
  }
  set flops $scan_flops
  set new_set [dict create]
  foreach inst $new_cells {
    dict set new_set $inst 1
  }
  set flop_set [dict create]
  foreach inst $flops {
    dict set flop_set $inst 1
  }

  # chains as the database holds them, traced from each scan output back to its input
  # For each flop the SI pin of the next flop is kept. A new flop goes in at that pin, and
  # the buffers between the two stay as they are, because a buffer of the chain may also
  # drive functional loads.
  set chains {}
  set next_pin [dict create]
  set ring_flops [dict create]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set via [$block findBTerm "$scan_out_port\[$chain\]"]
    set net [$via getNet]
    set order {}
    set lockup -1
    set next_si ""
    while 1 {
      set port ""
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set port [$bterm getName]
        }
      }
      if {$port ne ""} {
        if {$port ne "$scan_in_port\[$chain\]"} {
          error "chain $chain starts at $port"
        }
        break
      }
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        error "chain $chain: net [$net getName] has no driver"
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        if {$next_si ne ""} {
          dict set next_pin $inst $next_si
        }
        lappend order $inst
        set via [$inst findITerm SI]
        set next_si $via
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set via [$inst findITerm A]
      } elseif {$master eq $lockup_master} {
        set lockup [llength $order]
        set via [$inst findITerm D]
      } else {
        error "chain $chain passes [$inst getName] ($master)"
      }
      set net [$via getNet]
    }
    set order [lreverse $order]
    # the ring domain's flops lie ahead of the lockup latch
    if {$lockup >= 0} {
      foreach inst [lrange $order 0 end-$lockup] {
        dict set ring_flops $inst 1
      }
    }
    lappend chains $order
  }

  set lengths_before {}
  foreach order $chains {
    lappend lengths_before [llength $order]
  }

  # A new flop goes in after the nearest flop of a chain that is not among the longest,
  # never after the last flop of a chain (so that no chain ends on a new flop) and never
  # among the ring domain's flops. Its scan enable comes from the same buffer as that flop's.
  set candidates {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    foreach inst [lrange [lindex $chains $chain] 0 end-1] {
      if {![dict exists $ring_flops $inst]} {
        lappend candidates [list $inst {*}[centre $inst] $chain]
      }
    }
  }
  set lengths $lengths_before
  foreach flop [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $flops] {
    set shortest [tcl::mathfunc::min {*}$lengths]
    lassign [centre $flop] fx fy
    set best {}
    set best_distance 1e18
    foreach candidate $candidates {
      lassign $candidate inst x y chain
      if {[lindex $lengths $chain] >= $shortest + $chain_tolerance} {
        continue
      }
      set distance [expr {abs($x - $fx) + abs($y - $fy)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $candidate
      }
    }
    lassign $best previous x y chain
    set pin [dict get $next_pin $previous]
    set qn [[$flop findITerm QN] getNet]
    attach [$flop findITerm SI] [$pin getNet]
    attach $pin $qn
    attach [$flop findITerm SE] [[$previous findITerm SE] getNet]
    dict set next_pin $flop $pin
    dict set next_pin $previous [$flop findITerm SI]
    set order [lindex $chains $chain]
    set position [lsearch -exact $order $previous]
    lset chains $chain [linsert $order [expr {$position + 1}] $flop]
    lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
    lappend candidates [list $flop $fx $fy $chain]
    puts [format "scan: %s after %s on chain %d, %.1f um away" [$flop getName] [$previous getName] $chain \
      [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    puts "scan chain $chain: [lindex $lengths_before $chain] -> [lindex $lengths $chain] flops"
  }
  puts "scan chain lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"

  write_db $eco_dir/eco_2_scan.odb

  # 3. clock pins on leaf nets of the register tree
  # A leaf is driven by a buffer whose input reaches the clock port through buffers
  # alone, so that no gated net and no net of the ring clock is taken. The trunk is held
  # and is left out.
  proc ungated {net} {
    global core_clock_port
    for {set depth 0} {$depth < 32} {incr depth} {
      foreach bterm [$net getBTerms] {
        return [expr {[$bterm getName] eq $core_clock_port}]
      }
      set driver [driver_of $net]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        return 0
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
  }

  set leaves [dict create]
  set checked [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [dict exists $new_set $inst]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {[dict exists $checked $net]} {
      continue
    }
    dict set checked $net 1
    set driver [driver_of $net]
    if {$driver eq "NULL" || [$net isDoNotTouch] || [[$driver getInst] isDoNotTouch]
        || ![string match BUF* [[[$driver getInst] getMaster] getName]]
        || ![ungated [[[$driver getInst] findITerm A] getNet]]} {
      continue
    }
    set sinks 0
    set registers 1
    set box {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} {
        continue
      }
      incr sinks
      if {![string match SDF* [[[$iterm getInst] getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
        set registers 0
      }
      lassign [centre [$iterm getInst]] x y
      if {$box eq ""} {
        set box [list $x $y $x $y]
      } else {
        set box [list [expr {min([lindex $box 0], $x)}] [expr {min([lindex $box 1], $y)}] \
                      [expr {max([lindex $box 2], $x)}] [expr {max([lindex $box 3], $y)}]]
      }
    }
    if {$registers} {
      dict set leaves $net [list $sinks $box 0 0.0]
    }
  }
  puts "ungated register leaves of the core clock: [dict size $leaves]"

  # each flop to the nearest leaf that has room, measured to the box of the leaf's sinks
  set farthest 0
  foreach flop $flops {
    lassign [centre $flop] fx fy
    set best {}
    set best_distance 1e18
    dict for {net leaf} $leaves {
      lassign $leaf sinks box added
      if {$added >= $leaf_added_limit} {
        continue
      }
      lassign $box x0 y0 x1 y1
      set distance [expr {max(0, $x0 - $fx, $fx - $x1) + max(0, $y0 - $fy, $fy - $y1)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
    if {$best eq ""} {
      error "no leaf has room for [$flop getName]"
    }
    attach [$flop findITerm CLK] $best
    set farthest [expr {max($farthest, $best_distance)}]
    set pin [lindex [get_lib_pins "*/[[$flop getMaster] getName]/CLK"] 0]
    lassign [dict get $leaves $best] sinks box added load
    dict set leaves $best [list $sinks $box [incr added] [expr {$load + [get_property $pin capacitance]}]]
    puts [format "clock: %s on %s, %.1f um from its sinks" [$flop getName] [$best getName] \
      [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
  puts [format "clock pins of %d new flops on leaves, the farthest %.1f um from its leaf's sinks" \
    [llength $flops] [expr {$farthest / double([$block getDbUnitsPerMicron])}]]
  dict for {net leaf} $leaves {
    lassign $leaf sinks box added load
    if {$added > 0} {
      puts [format "clock leaf %s (%s): %d sinks + %d, %.2f fF added" [$net getName] \
        [[[[driver_of $net] getInst] getMaster] getName] $sinks $added $load]
    }
  }

  write_db $eco_dir/eco_3_clock.odb

  # 4. legal places for the new cells, with every released cell held
  global_connect
  set seeded [dict create]
  foreach inst $new_cells {
    dict set seeded [$inst getName] [$inst getLocation]
  }
  legalize_new_cells $released
  check_placement -verbose
  check_released $released $removed

  set dbu [$block getDbUnitsPerMicron]
  set largest 0
  set total 0
  foreach inst $new_cells {
    lassign [dict get $seeded [$inst getName]] x0 y0
    lassign [$inst getLocation] x1 y1
    set moved [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    set largest [expr {max($largest, $moved)}]
    set total [expr {$total + $moved}]
  }
  puts [format "new cells placed: %d, %.2f um from their seeds on average, %.2f at most" \
    [llength $new_cells] [expr {$total / max(1, [llength $new_cells])}] $largest]

  # distance of each new flop from the released cells that feed its D input, leaving out
  # widely buffered values such as the core reset
  set distances {}
  foreach inst $flops {
    lassign [centre $inst] x0 y0
    set farthest 0
    set sources {}
    set pending [list [[$inst findITerm D] getNet]]
    set seen [dict create]
    while {[llength $pending] > 0} {
      set pending [lassign $pending net]
      if {$net eq "NULL" || [dict exists $seen [$net getName]] || [dict exists $wide_nets [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        continue
      }
      set cell [$driver getInst]
      if {[dict exists $new_set $cell] && ![dict exists $flop_set $cell]} {
        foreach input [$cell getITerms] {
          if {[$input isInputSignal]} {
            lappend pending [$input getNet]
          }
        }
      } else {
        lassign [centre $cell] x y
        set farthest [expr {max($farthest, (abs($x - $x0) + abs($y - $y0)) / double($dbu))}]
      }
    }
    lappend distances [list $farthest [$inst getName]]
  }
  puts "new flops farthest from the registers and released cells that feed them:"
  foreach entry [lrange [lsort -real -decreasing -index 0 $distances] 0 9] {
    puts [format "  %7.2f um %s" {*}$entry]
  }

  # taps moved to the nearest copy of their value
  # The patch taps the first net of a buffered signal, such as the core reset at its
  # register. Each new pin takes instead the copy in that net's buffer tree whose driver is
  # nearest, so that no root net gathers loads from the whole strip.
  set moved_taps 0
  set tap_load [dict create]
  foreach inst $new_cells {
    lassign [centre $inst] x0 y0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] in {CLK SI SE}} {
        continue
      }
      set driver [driver_of $net]
      if {$driver eq "NULL" || [dict exists $new_set [$driver getInst]]} {
        continue
      }
      set best $net
      set best_distance ""
      foreach copy [same_value_nets $net $new_set] {
        set copy_driver [driver_of $copy]
        if {$copy_driver eq "NULL"} {
          continue
        }
        set added [expr {[dict exists $tap_load [$copy getName]] ? [dict get $tap_load [$copy getName]] : 0}]
        if {$copy ne $net && $added >= $tap_limit} {
          continue
        }
        lassign [centre [$copy_driver getInst]] x y
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $copy
          set best_distance $distance
        }
      }
      dict incr tap_load [$best getName]
      if {[dict exists $wide_nets [$net getName]]} {
        dict set wide_nets [$best getName] 1
      }
      if {$best ne $net} {
        attach $iterm $best
        dict set touched_nets [$net getName] 1
        incr moved_taps
      }
    }
  }
  puts "new pins moved to a nearer copy of their tapped net: $moved_taps"

  # buffers for new loads on released nets
  # A released driver was sized for its own loads and repair may not resize it. In eco-03 an
  # INVx1 of the register decode took 19 new pins (282 ps slew), so a net that the patch
  # gives several new pins now drives them through a new buffer placed among them.
  set new_loads [dict create]
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] in {CLK SI SE}} {
        continue
      }
      set driver [driver_of $net]
      if {$driver eq "NULL" || [dict exists $new_set [$driver getInst]]} {
        continue
      }
      dict lappend new_loads [$net getName] $iterm
    }
  }
  set buffer_master [$db findMaster $load_buffer_master]
  set load_buffers 0
  dict for {name iterms} $new_loads {
    if {[llength $iterms] < $load_buffer_pins} {
      continue
    }
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [centre [$iterm getInst]] cell_x cell_y
      incr x $cell_x
      incr y $cell_y
    }
    incr load_buffers
    set buffer [odb::dbInst_create $block $buffer_master ${eco_prefix}_load_$load_buffers]
    set output [odb::dbNet_create $block ${eco_prefix}_load_net_$load_buffers]
    attach [$buffer findITerm A] [$block findNet $name]
    attach [$buffer findITerm Y] $output
    foreach iterm $iterms {
      attach $iterm $output
    }
    $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    dict set new_set $buffer 1
  }
  global_connect
  legalize_new_cells $released
  check_placement -verbose
  check_released $released $removed
  puts "released nets whose new pins took a buffer: $load_buffers"

  # 5. the database for routing, with the nets whose pins changed
  write_db $eco_dir/eco_4_place.odb
  write_def $eco_dir/eco_4_place.def
  set changed {}
  foreach name [lsort [dict keys $touched_nets]] {
    if {[$block findNet $name] ne "NULL"} {
      lappend changed $name
    }
  }
  set file [open $eco_dir/eco_4_place.nets w]
  puts $file [join $changed \n]
  close $file
  set file [open $eco_dir/eco_4_place.cells w]
  puts $file [join [lsort [lmap inst $new_cells {$inst getName}]] \n]
  close $file
  puts "nets with changed pins: [llength $changed]"
}

if {$stage eq "route"} {
  define_corners slow fast
  read_physical_views
  read_corner_timing_views
  read_db $eco_dir/eco_4_place.odb
  set block [ord::get_db_block]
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
  set report $eco_dir/6_route

  # 6. routes of the nets whose pins changed
  # The pins changed in the earlier session, so each net is touched again inside the
  # incremental session for the global router to take it up.
  remove_fillers
  set file [open $eco_dir/eco_4_place.nets]
  set names [split [string trim [read $file]] \n]
  close $file
  global_route -start_incremental
  set rerouted [dict create]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name of the placed database is gone"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      attach $iterm $net
    }
    dict set rerouted $name 1
  }
  global_route -end_incremental -congestion_report_file $report.congestion.rpt
  write_db $eco_dir/eco_5_groute.odb

  detailed_route -output_drc $report.drc.rpt -droute_end_iter 64 -verbose 1
  check_antennas
  set_extraction_rules_file $platform/rcx_patterns.rules
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  puts "before repair:"
  report_corners
  write_db $eco_dir/eco_6_droute.odb

  # setup and hold repair on extracted wires
  # Repair moves no cell that stood before it, takes no buffer out and rebuilds no logic,
  # so that the layout keeps to the release's cells and places.
  # Released cells are held in place, so repair buffers and sizes the new logic, buffers
  # released nets where hold asks for it, and sizes released cells only where they fit.
  set file [open $eco_dir/eco_4_place.cells]
  set new_names [dict create]
  foreach name [split [string trim [read $file]] \n] {
    dict set new_names $name 1
  }
  close $file

  # new gates on the fastest threshold
  # The patch maps mostly to RVT, and in eco-04 the repair's own threshold swaps stopped
  # 26 ps short with the worst paths in RVT gates of the patch. Its 800 or so gates take
  # under 1% of the cells to SLVT (limit 28%), and their masters share the footprint and
  # pins, so the routes stand. Flops keep the release's threshold.
  set db [ord::get_db]
  set swapped 0
  dict for {name -} $new_names {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential] || ![regexp {^(.+)_ASAP7_75t_(R|L)$} $master -> base]} {
      continue
    }
    set fast [$db findMaster ${base}_ASAP7_75t_SL]
    if {$fast ne "NULL"} {
      $inst swapMaster $fast
      incr swapped
    }
  }
  puts "new gates taken to SLVT: $swapped"
  report_corners

  set before [cell_places]
  set statuses [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]]} {
      dict set statuses $inst [$inst getPlacementStatus]
      if {[$inst getPlacementStatus] in {PLACED SUGGESTED}} {
        $inst setPlacementStatus FIRM
      }
    }
  }
  puts "cells held during repair: [dict size $statuses], new cells free: [dict size $new_names]"
  # Delay cells serve hold alone. Left free, setup repair took an HB1 as a buffer on a
  # released path (98 ps).
  global_route -start_incremental
  set_dont_use $hold_cells
  repair_design
  repair_timing -setup -skip_cell_moves
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves {*}$eco_hold_options
  set released [dict create]
  dict for {name place} $before {
    if {![dict exists $new_names $name]} {
      dict set released $name $place
    }
  }
  dict for {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  restore_sizes $released
  legalize_new_cells $released
  check_placement -verbose
  check_released $released {}
  set repaired [changed_nets $before]
  foreach net $repaired {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set rerouted [$net getName] 1
  }
  global_route -end_incremental -congestion_report_file $report.congestion.rpt
  puts "nets changed by repair: [llength $repaired]"
  write_db $eco_dir/eco_7_repair.odb

  if {[llength $repaired] > 0} {
    detailed_route -output_drc $report.drc.rpt -droute_end_iter 64 -verbose 1
    check_antennas
  }

  # timing on extracted wires
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  report_checks -path_delay max -corner slow -group_path_count $report_paths -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $report.paths.rpt
  report_checks -path_delay min -corner fast -group_path_count $report_paths -format full_clock_expanded \
    -digits 1 > $report.hold.rpt
  puts "after repair:"
  report_corners
  report_design_area

  write_db $eco_dir/6_route.odb
  write_def $eco_dir/6_route.def

  # the stage fails on any violation left by the router and on any net without wire
  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  set file [open $report.drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  puts "nets rerouted: [dict size $rerouted], unrouted nets: $unrouted, router violations: $violations"
  if {$unrouted > 0} {
    error "$unrouted nets have no wire"
  }
  if {[file size $report.drc.rpt] > 0} {
    error "the router left violations, listed in $report.drc.rpt"
  }
}
