set out [lindex $argv 0]
set sources [lrange $argv 1 end]
set platform $::env(PLATFORM_DIR)
set_thread_count 4

# slow corner libraries, the macro last because the first sets the units
foreach vt {R L SL} {
    foreach group {SIMPLE INVBUF AO OA SEQ} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib

# DFFHQx4 has no scan twin, so every flop stays a DFFHQN that layout can swap for SDFH.
# FAx1 comes in one weak size that repair cannot raise, and its sum output took up to
# 360 ps into the buffer macros' pins, so the code trees are built from XOR cells instead.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* FAx1* DFFL* DFFASRHQN* DHL* DLL*}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_32x46.lef

# design
read_rtl -top rottnest_mshr -parameter ENTRIES_PER_LEVEL=8 {*}$sources
set_keep_hierarchy -all -across

# Registers keep their names and polarity and none is merged, so that the register-level
# comparison with the RTL at sign-off pairs every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff constraints/func.sdc
set_dont_touch [get_cells -hierarchical u_icg]

synthesize -stages $out/stages

# netlist and reports
write_netlist -flat -paths $out/rottnest_mshr.v
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 40 -format end > $out/endpoints.txt
report_checks -path_count 10 > $out/paths.txt
report_cell_usage > $out/cell_usage.txt

# cells by unit and by threshold voltage, from the netlist as written
set units [dict create]
set flavours [dict create R 0 L 0 SL 0]
set total 0
set netlist [open $out/rottnest_mshr.v]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+([A-Za-z0-9_]+)\s+\\?(\S+)\s+\($} $line -> master name]} {
        continue
    }
    set dot [string first . $name]
    dict incr units [expr {$dot > 0 ? [string range $name 0 $dot-1] : "(top level)"}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
        dict incr flavours $flavour
    }
    incr total
}
close $netlist
set report [open $out/cells_by_unit.txt w]
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
    puts $report [format "%-24s %7d" $unit $count]
}
puts $report [format "%-24s %7d" total $total]
puts $report ""
dict for {flavour count} $flavours {
    puts $report [format "%-24s %7d %5.1f%%" "${flavour}VT cells" $count [expr {100.0 * $count / $total}]]
}
close $report
