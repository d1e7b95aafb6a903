set block [ord::get_db_block]
set db [ord::get_db]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# clock port behind a flop, through buffers and clock gates
proc clock_port {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# scan flops with their clock port and place
set twin_masters {}
foreach twin [dict values $scan_twins] {
  lappend twin_masters $twin
}
set core_flops {}
set ring_flops {}
set clock_of [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^([A-Z]+x[0-9]+)_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] -> base]
      || [lsearch -exact $twin_masters $base] < 0} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  dict set clock_of $inst $port
  lassign [$inst getLocation] x y
  if {$port eq $ring_clock_port} {
    lappend ring_flops [list $inst $x $y]
  } elseif {$port eq $core_clock_port} {
    lappend core_flops [list $inst $x $y]
  } else {
    error "flop [$inst getName] is clocked from '$port'"
  }
}

# A chain must not end on the first stage of a synchronizer, whose D comes from a
# reset input or from a flop of the other clock. The source is searched for a few gates
# back, since the synchronizers' own reset logic and inverters stand in front of D.
proc first_stage {inst} {
  global async_inputs clock_of
  set nets [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set inputs {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[lsearch -exact $async_inputs [$bterm getName]] >= 0} {
          return 1
        }
      }
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      if {[dict exists $clock_of $source]} {
        if {[dict get $clock_of $source] ne [dict get $clock_of $inst]} {
          return 1
        }
        continue
      }
      if {[$source findITerm CLK] ne "NULL"} {
        continue
      }
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs [$iterm getNet]
        }
      }
    }
    set nets $inputs
  }
  return 0
}

# the last flop of an order that is no first stage, moved to its end
proc end_off_first_stage {order} {
  set tail [llength $order]
  if {$tail == 0} {
    return $order
  }
  while {[incr tail -1] > 0 && [first_stage [lindex $order $tail]]} {}
  return [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]
}

# Chains of equal length take the core flops in horizontal bands. Each chain runs east
# along its lower band and back west along the upper one, so both of its ends lie at the
# west edge with the scan ports. Chain 0 starts with the ring domain, east to west, so
# that its lockup latch and the first core flop meet at the west end.
set total [expr {[llength $core_flops] + [llength $ring_flops]}]
set core_flops [lsort -real -index 2 $core_flops]
set ring_flops [lsort -real -decreasing -index 1 $ring_flops]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {($total * ($chain + 1)) / $chain_count - ($total * $chain) / $chain_count}]
  if {$chain == 0} {
    set length [expr {$length - [llength $ring_flops]}]
  }
  set band [lrange $core_flops $start [expr {$start + $length - 1}]]
  incr start $length
  set half [expr {$length / 2}]
  set east [lsort -real -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set west [lsort -real -decreasing -index 1 [lrange $band $half end]]
  set order {}
  foreach item [concat $east $west] {
    lappend order [lindex $item 0]
  }
  lappend chains [end_off_first_stage $order]
}

proc hook_up {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# ring flops, then a lockup latch on the ring clock, at the head of chain 0
# The latch counts as the end of the ring flops' part of the chain, so that part must not
# end on a synchronizer's first stage either.
set ring_order {}
foreach item $ring_flops {
  lappend ring_order [lindex $item 0]
}
set ring_order [end_off_first_stage $ring_order]
if {[llength $ring_order] > 0} {
  set last_ring [lindex $ring_order end]
  set lockup [odb::dbInst_create $block [$db findMaster $lockup_master] scan_lockup_ring]
  lassign [$last_ring getLocation] x y
  $lockup setLocation $x $y
  $lockup setPlacementStatus PLACED
  [$lockup findITerm CLK] connect [[$last_ring findITerm CLK] getNet]
  [$lockup findITerm D] connect [[$last_ring findITerm QN] getNet]
  set lockup_net [odb::dbNet_create $block scan_lockup_ring_q]
  [$lockup findITerm Q] connect $lockup_net
  lset chains 0 [concat $ring_order [list $lockup] [lindex $chains 0]]
}

# stitch
set chain 0
foreach order $chains {
  set previous [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
  foreach inst $order {
    if {[$inst getName] eq "scan_lockup_ring"} {
      set previous [[$inst findITerm Q] getNet]
      continue
    }
    hook_up [$inst findITerm SI] $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # the port was tied low in the netlist: drop what drove it
  set port [$block findBTerm "$scan_out_port\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $previous
  while {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    set driver [driver_of $old]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set next NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $old
    set old $next
  }
  puts "scan chain $chain: [llength $order] cells"
  incr chain
}
