source [file join [file dirname [info script]] .. flow settings.tcl]

set step $::env(STEP)
set run $::env(LAYOUT_RUN)
set out_dir build/integration
if {[info exists ::env(INTEGRATION_DIR)]} {
  set out_dir $::env(INTEGRATION_DIR)
}
set database $build_dir/7_final.odb
file mkdir $out_dir

# clock arrival at the registers behind every port, one corner a session
if {$step in {slow fast}} {
  read_physical_views
  foreach lib [set ${step}_libs] {
    read_liberty $lib
  }
  read_db $database
  read_sdc constraints/views.sdc

  # The arrivals carry sign-off's 5% variation, early and late.
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay

  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

  # scan_en is traced too, although the functional constraints hold it, for the shift mode
  unset_case_analysis [get_ports $scan_enable_port]

  # Inputs reach the registers and clock-gate enables that check them, outputs come from the
  # register that launches them. A register is taken at every clock pin that it has.
  set arrivals [dict create]
  set rows {}
  set failures {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in [list $core_clock_port $ring_clock_port] || $direction ni {input output}} {
      continue
    }
    if {$direction eq "input"} {
      set pins [get_fanout -from $port -endpoints_only -flat -trace_arcs timing]
    } else {
      set pins [get_fanin -to $port -startpoints_only -flat -trace_arcs timing]
    }
    set registers [dict create]
    foreach pin $pins {
      if {[get_property $pin is_port]} {
        continue
      }
      dict set registers [get_full_name [get_cells -of_objects $pin]] 1
    }
    set early {}
    set late {}
    set clocks {}
    foreach register [dict keys $registers] {
      if {![dict exists $arrivals $register]} {
        set times {}
        foreach clock_pin [get_pins -of_objects [get_cells $register] -filter "is_clock == 1"] {
          set min [get_property $clock_pin arrival_min_rise]
          set max [get_property $clock_pin arrival_max_rise]
          if {![string is double -strict $min] || ![string is double -strict $max]} {
            lappend failures "no clock arrival at [get_full_name $clock_pin]"
            continue
          }
          lappend times [list $min $max [get_name [lindex [get_property $clock_pin clocks] 0]]]
        }
        dict set arrivals $register $times
      }
      foreach time [dict get $arrivals $register] {
        lassign $time min max clock
        lappend early $min
        lappend late $max
        if {$clock ni $clocks} {
          lappend clocks $clock
        }
      }
    }
    if {[llength $early] == 0} {
      lappend rows [list $name $direction - 0 - -]
    } else {
      lappend rows [list $name $direction [join $clocks ,] [dict size $registers] \
        [format %.1f [tcl::mathfunc::min {*}$early]] [format %.1f [tcl::mathfunc::max {*}$late]]]
    }
  }

  set table $out_dir/port_latency.$run.$step.txt
  set file [open $table w]
  puts $file "# $run, $step corner, [file normalize $database]"
  foreach row $rows {
    puts $file [join $row " "]
  }
  close $file
  puts "[llength $rows] ports written to $table"
  if {[llength $failures] > 0} {
    error "[llength $failures] clock pins without arrival: [lrange $failures 0 4]"
  }
}

# both corners in one table, by port and by bus
if {$step eq "table"} {
  set corners {slow fast}
  set latency [dict create]
  set order {}
  foreach corner $corners {
    set table $out_dir/port_latency.$run.$corner.txt
    if {![file exists $table]} {
      error "no $corner table in $table"
    }
    set file [open $table]
    gets $file header
    while {[gets $file line] >= 0} {
      if {[llength $line] != 6} {
        error "unparsed line in $table: $line"
      }
      lassign $line name direction clocks registers early late
      if {$corner eq "slow"} {
        lappend order $name
        dict set latency $name info [list $direction $clocks $registers]
      } elseif {![dict exists $latency $name]} {
        error "$name is in the $corner table only"
      }
      dict set latency $name $corner [list $early $late]
    }
    close $file
  }

  set report_file $out_dir/port_latency.$run.rpt
  set report [open $report_file w]
  puts $report "Clock arrival at the registers behind each port, layout $run ([file normalize $database])"
  puts $report "ps from an ideal edge at the clock pin, 5% variation early and late, extracted wires"
  puts $report ""
  # by bus
  set format "%-26s %-4s %-13s %7s %8s %8s %8s %8s"
  puts $report [format $format port dir clock bits "SS early" "SS late" "FF early" "FF late"]
  set buses [dict create]
  foreach name $order {
    regsub {\[[0-9]+\]$} $name {} bus
    dict lappend buses $bus $name
  }
  set unregistered {}
  foreach bus [lsort [dict keys $buses]] {
    set names [dict get $buses $bus]
    set timed 0
    set bus_clocks {}
    set values [dict create]
    foreach name $names {
      lassign [dict get $latency $name info] direction clocks count
      if {$count == 0} {
        continue
      }
      incr timed
      foreach clock [split $clocks ,] {
        if {$clock ni $bus_clocks} {
          lappend bus_clocks $clock
        }
      }
      foreach corner $corners {
        lassign [dict get $latency $name $corner] early late
        dict lappend values "$corner early" $early
        dict lappend values "$corner late" $late
      }
    }
    set bits [expr {$timed == [llength $names] ? $timed : "$timed/[llength $names]"}]
    if {$timed == 0} {
      lappend unregistered $bus
      puts $report [format $format $bus [string range $direction 0 2] - 0/[llength $names] - - - -]
      continue
    }
    set figures {}
    foreach corner $corners {
      lappend figures [format %.1f [tcl::mathfunc::min {*}[dict get $values "$corner early"]]]
      lappend figures [format %.1f [tcl::mathfunc::max {*}[dict get $values "$corner late"]]]
    }
    puts $report [format $format $bus [string range $direction 0 2] [join [lsort $bus_clocks] ,] $bits {*}$figures]
  }

  # by bit
  set format "%-30s %-4s %-13s %9s %8s %8s %8s %8s"
  puts $report ""
  puts $report [format $format port dir clock registers "SS early" "SS late" "FF early" "FF late"]
  foreach name $order {
    lassign [dict get $latency $name info] direction clocks registers
    set figures [concat [dict get $latency $name slow] [dict get $latency $name fast]]
    puts $report [format $format $name [string range $direction 0 2] $clocks $registers {*}$figures]
  }
  close $report
  puts "port latency of $run in $report_file, ports without a register: [join $unregistered {, }]"
}
