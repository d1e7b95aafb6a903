source [file join [file dirname [info script]] settings.tcl]

# both corners: setup at the slow one, hold at the fast one
define_corners slow fast
read_physical_views
read_corner_timing_views
read_db $build_dir/4_place.odb
read_flow_constraints
source $rc_file
dict for {layer resistance} $top_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm $core_clock_port] getNet]

# macro clock gates leave the tree until it is built
set macro_gates [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $macro_clock_pins {
    set gate {}
    foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq "" || [[$gate getMaster] getName] ne $clock_gate_master ||
        [[$gate findITerm CLK] getNet] ne $clock_net} {
      error "[$inst getName]/$pin is not driven by a clock gate on the core clock"
    }
    dict lappend macro_gates $inst $gate
  }
}
dict for {macro gates} $macro_gates {
  foreach gate $gates {
    [$gate findITerm CLK] disconnect
  }
}
puts "macro clock gates taken off the tree: [llength [concat {*}[dict values $macro_gates]]]"

# trunk positions from the macro groups
# Each group gets a tap at the joint of its fill and victim columns, on a line just south
# of the blocks. The trunk is a binary tree from the root at the clock pin, so that every
# tap lies the same wire length from the root.
set block_south 1e9
set tap_x [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set block_south [expr {min($block_south, [$box yMin])}]
  if {[regexp $fill_macro_regexp [$inst getName] -> lane] && $lane < $group_count} {
    dict set tap_x $lane [$box xMax]
  }
}
set trunk_y [expr {$block_south - round(($macro_halo + 2 * $row_height) * $dbu)}]
set centres {}
for {set group 0} {$group < $group_count} {incr group} {
  lappend centres [dict get $tap_x $group]
}
set die [$block getDieArea]
set root_x [expr {([$die xMin] + [$die xMax]) / 2}]

proc mean {values} {
  return [expr {round([tcl::mathop::+ {*}$values] / double([llength $values]))}]
}

set trunk_master [$db findMaster $trunk_buffer]
set trunk_nets {}
set trunk_cells {}

proc trunk_buffer {name x input} {
  global block trunk_master trunk_y trunk_nets trunk_cells
  set inst [odb::dbInst_create $block $trunk_master $name]
  $inst setLocation [expr {$x - [$trunk_master getWidth] / 2}] $trunk_y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend trunk_nets $output
  lappend trunk_cells $inst
  return $output
}

# root, two branches, four spines, a tap for each group
set root [trunk_buffer clock_root $root_x $clock_net]
set taps {}
for {set half 0} {$half < 2} {incr half} {
  set half_centres [lrange $centres [expr {4 * $half}] [expr {4 * $half + 3}]]
  set branch [trunk_buffer clock_branch_$half [mean $half_centres] $root]
  for {set pair 0} {$pair < 2} {incr pair} {
    set pair_centres [lrange $half_centres [expr {2 * $pair}] [expr {2 * $pair + 1}]]
    set spine_index [expr {2 * $half + $pair}]
    set spine [trunk_buffer clock_spine_$spine_index [mean $pair_centres] $branch]
    foreach x $pair_centres {
      lappend taps [trunk_buffer clock_tap_[llength $taps] $x $spine]
    }
  }
}

proc nearest_tap {x} {
  global centres
  set best 0
  for {set group 1} {$group < [llength $centres]} {incr group} {
    if {abs($x - [lindex $centres $group]) < abs($x - [lindex $centres $best])} {
      set best $group
    }
  }
  return $best
}

proc centre_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# sinks to the tap of their group, clock gates split by group
# A gate whose registers spread over several groups gets a copy in each, on the same
# enables, so that no gated net runs the length of the strip under one tap.
set copies 0
set sinks {}
foreach iterm [$clock_net getITerms] {
  lappend sinks $iterm
}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[lsearch -exact $trunk_cells $inst] >= 0} {
    continue
  }
  if {[[$inst getMaster] getName] ne $clock_gate_master} {
    $iterm disconnect
    $iterm connect [lindex $taps [nearest_tap [centre_x $inst]]]
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set by_group [dict create]
  foreach load [$gated getITerms] {
    if {[$load isInputSignal] || [[$load getMTerm] getSigType] eq "CLOCK"} {
      if {$load ne [$inst findITerm GCLK]} {
        dict lappend by_group [nearest_tap [centre_x [$load getInst]]] $load
      }
    }
  }
  set home [nearest_tap [centre_x $inst]]
  set most 0
  dict for {group loads} $by_group {
    if {[llength $loads] > $most} {
      set most [llength $loads]
      set home $group
    }
  }
  $iterm disconnect
  $iterm connect [lindex $taps $home]
  dict for {group loads} $by_group {
    if {$group == $home} {
      continue
    }
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_group$group"]
    set xs 0
    set ys 0
    foreach load $loads {
      lassign [[$load getInst] getLocation] x y
      incr xs $x
      incr ys $y
    }
    $copy setLocation [expr {$xs / [llength $loads]}] [expr {$ys / [llength $loads]}]
    $copy setPlacementStatus PLACED
    foreach pin {ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$copy findITerm CLK] connect [lindex $taps $group]
    set copy_net [odb::dbNet_create $block "[$gated getName]_group$group"]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach load $loads {
      $load disconnect
      $load connect $copy_net
    }
    incr copies
  }
}
puts "clock gates copied into other groups: $copies"
if {[llength [$clock_net getITerms]] != 1} {
  error "the clock port drives [llength [$clock_net getITerms]] pins, not only the root"
}

global_connect
detailed_placement
foreach inst $trunk_cells {
  set_dont_touch [get_cells [$inst getName]]
}

# the trunk nets run wide and spaced
create_ndr -name clock_trunk -width [dict get $trunk_ndr width] -spacing [dict get $trunk_ndr spacing]
set trunk_names {}
foreach net [concat [list $clock_net] $trunk_nets] {
  if {[lsearch -exact $taps $net] < 0} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    lappend trunk_names [$net getName]
  }
}
set_dont_touch [get_nets $trunk_names]

# leaf trees below the trunk and the ring clock's own tree
# The tree builder runs on the whole clock with the trunk held. Built on the tap and gate
# nets alone (-clk_nets), it balanced no gated branch against the ungated registers of its
# tap, and the registers came out 280 ps apart.
# LVT buffers took 37 ps off the insertion delay of an RVT tree, and 55 ps off the worst
# setup slack, most of it on clock gate enables.
clock_tree_synthesis -max_skew $leaf_max_skew -buf_list $clock_buffers -root_buf $trunk_buffer

# macro clock gates on a chain of buffers from the tap of their group
# The chain is lengthened or shortened until the macro is clocked within a few ps of the
# median register latency. Hung on a leaf net of the register tree, the two 25 fF clock
# pins made that leaf up to 500 ps late.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set flop_latencies {}
foreach inst [$block getInsts] {
  if {[$inst findITerm QN] ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
    set pin [get_pins "[$inst getName]/CLK"]
    if {[lsearch -exact [get_property $pin clocks] [get_clocks $core_clock_port]] >= 0} {
      lappend flop_latencies [get_property $pin arrival_max_rise]
    }
  }
}
set flop_latencies [lsort -real $flop_latencies]
set target [lindex $flop_latencies [expr {[llength $flop_latencies] / 2}]]
puts [format "register clock latency: %.1f to %.1f ps, median %.1f ps" \
  [lindex $flop_latencies 0] [lindex $flop_latencies end] $target]

set macros [dict keys $macro_gates]
set chain_master [$db findMaster $macro_chain_buffer]
set halo [expr {round($macro_halo * $dbu)}]
set chains [dict create]

# a chain is the list of its buffers from the tap on, the last one driving the macro's gates
proc place_beside {inst macro} {
  global halo
  lassign [[$macro findITerm [lindex $::macro_clock_pins 0]] getAvgXY] - px py
  set box [$macro getBBox]
  set width [[$inst getMaster] getWidth]
  if {$px < ([$box xMin] + [$box xMax]) / 2} {
    $inst setLocation [expr {[$box xMin] - $halo - $width}] $py
  } else {
    $inst setLocation [expr {[$box xMax] + $halo}] $py
  }
  $inst setPlacementStatus PLACED
}

proc chain_inputs {macro} {
  global chains macro_gates
  set chain [dict get $chains $macro]
  if {[llength $chain] > 0} {
    return [list [[lindex $chain 0] findITerm A]]
  }
  set pins {}
  foreach gate [dict get $macro_gates $macro] {
    lappend pins [$gate findITerm CLK]
  }
  return $pins
}

# the spines are held against the tree builder, so a chain lets go of its spine while it changes
proc lengthen {macro} {
  global block chains chain_master
  set inputs [chain_inputs $macro]
  set source [[lindex $inputs 0] getNet]
  set held [$source isDoNotTouch]
  $source setDoNotTouch 0
  set name "[$macro getName]_clock_[llength [dict get $chains $macro]]"
  set inst [odb::dbInst_create $block $chain_master $name]
  place_beside $inst $macro
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  foreach input $inputs {
    $input disconnect
    $input connect $net
  }
  [$inst findITerm A] connect $source
  [$inst findITerm Y] connect $net
  $source setDoNotTouch $held
  dict set chains $macro [concat [list $inst] [dict get $chains $macro]]
}

proc shorten {macro} {
  global chains
  set chain [dict get $chains $macro]
  set head [lindex $chain 0]
  set source [[$head findITerm A] getNet]
  set net [[$head findITerm Y] getNet]
  set held [$source isDoNotTouch]
  $source setDoNotTouch 0
  foreach load [$net getITerms] {
    if {$load ne [$head findITerm Y]} {
      $load disconnect
      $load connect $source
    }
  }
  odb::dbInst_destroy $head
  odb::dbNet_destroy $net
  $source setDoNotTouch $held
  dict set chains $macro [lrange $chain 1 end]
}

# the gates start on the spine ahead of their group's tap, and buffers go in ahead of them
# On the tap itself, the X1 gates clocked their macros 40 to 51 ps after the median register.
set gate_master [$db findMaster $macro_gate_master]
foreach macro $macros {
  lassign [[$macro findITerm [lindex $macro_clock_pins 0]] getAvgXY] - px py
  set tap [lindex $taps [nearest_tap $px]]
  set spine [[[[$tap getFirstOutput] getInst] findITerm A] getNet]
  $spine setDoNotTouch 0
  foreach gate [dict get $macro_gates $macro] {
    $gate swapMaster $gate_master
    place_beside $gate $macro
    [$gate findITerm CLK] connect $spine
  }
  $spine setDoNotTouch 1
  dict set chains $macro {}
}
global_connect

proc macro_offsets {} {
  global chains macro_clock_pins target
  detailed_placement
  estimate_parasitics -placement
  set offsets [dict create]
  dict for {macro chain} $chains {
    set latest {}
    foreach name $macro_clock_pins {
      lappend latest [get_property [get_pins "[$macro getName]/$name"] arrival_max_rise]
    }
    dict set offsets $macro [expr {[tcl::mathfunc::max {*}$latest] - $target}]
  }
  return $offsets
}

for {set round 0} {$round < $macro_rounds} {incr round} {
  set offsets [macro_offsets]
  set worst 0.0
  set changed 0
  dict for {macro off} $offsets {
    set worst [expr {max($worst, abs($off))}]
    if {$off < -$macro_tolerance} {
      set steps [expr {max(1, int(-$off / $macro_step_delay))}]
      for {set step 0} {$step < $steps} {incr step} {
        lengthen $macro
      }
      incr changed
    } elseif {$off > $macro_tolerance && [llength [dict get $chains $macro]] > 0} {
      shorten $macro
      incr changed
    }
  }
  puts [format "macro clock round %d: worst %.1f ps off the median, %d chains changed" $round $worst $changed]
  if {$changed == 0} {
    break
  }
}
set offsets [dict values [macro_offsets]]
puts [format "macro clock pins %.1f to %.1f ps off the median register latency" \
  [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]

# timing after the tree, with port budgets taken again from the built tree
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -corner slow -digits 1
report_clock_skew -hold -corner fast -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# setup, then hold with the delay cells allowed
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
set report $build_dir/5_cts
report_checks -path_delay max -corner slow -group_path_count $report_paths -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $report.paths.rpt
report_checks -path_delay min -corner fast -group_path_count $report_paths -format full_clock_expanded \
  -digits 1 > $report.hold.rpt
report_clock_skew -setup -corner slow -digits 1
report_clock_skew -hold -corner fast -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area

write_db $build_dir/5_cts.odb
write_def $build_dir/5_cts.def
