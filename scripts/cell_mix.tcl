source [file join [file dirname [info script]] .. flow settings.tcl]

set def_file $build_dir/final.def
if {[info exists ::env(CHECK_DEF)]} {
  set def_file $::env(CHECK_DEF)
}
set slvt_limit 28.0
set hold_limit 7.0

read_physical_views
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Taps, end caps and fillers are no logic and count in none of the shares, but taps and
# macros count in the utilization.
set cells 0
set slvt 0
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
set fixed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || $type in {CORE_WELLTAP ENDCAP}} {
    set fixed_area [expr {$fixed_area + [area $master]}]
    continue
  }
  if {$type eq "CORE_SPACER" || [lsearch -exact $filler_cells [$master getName]] >= 0} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [area $master]}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  if {[string match $hold_buffer_pattern [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + [area $master]}]
  }
}
if {$cells == 0} {
  puts "FAIL: $def_file holds no standard cells"
  exit 1
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set slvt_share [expr {100.0 * $slvt / $cells}]
set hold_share [expr {100.0 * $hold_area / $cell_area}]
set utilization [expr {100.0 * ($cell_area + $fixed_area) / $core_area}]

puts "Cell mix of $def_file"
puts [format "%-34s %12s %12s" item value limit]
puts [format "%-34s %12d %12s" "standard cells" $cells -]
puts [format "%-34s %12s %12s" "SLVT cells" [format "%d (%.1f%%)" $slvt $slvt_share] [format "%.0f%%" $slvt_limit]]
puts [format "%-34s %12.1f %12s" "standard cell area (um2)" $cell_area -]
puts [format "%-34s %12s %12s" "hold buffers" [format "%d cells" $hold_cells] -]
puts [format "%-34s %12s %12s" "hold buffer area (um2)" [format "%.1f (%.2f%%)" $hold_area $hold_share] [format "under %.0f%%" $hold_limit]]
puts [format "%-34s %12s %12s" "utilization with taps and macros" [format "%.1f%%" $utilization] -]

set failures 0
if {$slvt_share > $slvt_limit} {
  puts [format "FAIL: SLVT share %.1f%% over %.0f%%" $slvt_share $slvt_limit]
  incr failures
}
if {$hold_share >= $hold_limit} {
  puts [format "FAIL: hold buffers take %.2f%% of cell area, not under %.0f%%" $hold_share $hold_limit]
  incr failures
}
if {$failures > 0} {
  exit 1
}
puts "cell mix passed"
exit 0
