# design
set design rottnest_mshr
set build_dir build/layout
set netlist build/synth/rottnest_mshr.v
set sdc_file constraints/func.sdc
if {[info exists ::env(LAYOUT_NETLIST)]} {
  set netlist $::env(LAYOUT_NETLIST)
}
if {[info exists ::env(LAYOUT_DIR)]} {
  set build_dir $::env(LAYOUT_DIR)
}
if {[info exists ::env(LAYOUT_SDC)]} {
  set sdc_file $::env(LAYOUT_SDC)
}

# kit
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_master fakeregfile_32x46
set macro_lef $platform/lef/$macro_master.lef
set macro_lib $platform/lib/NLDM/$macro_master.lib
set slow_libs {}
foreach vt {R L SL} {
  foreach group {INVBUF_%sVT_SS_nldm_220122.lib.gz SIMPLE_%sVT_SS_nldm_211120.lib.gz \
                 AO_%sVT_SS_nldm_211120.lib.gz OA_%sVT_SS_nldm_211120.lib.gz SEQ_%sVT_SS_nldm_220123.lib} {
    lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
lappend slow_libs $macro_lib
set fast_libs {}
foreach vt {R L SL} {
  foreach group {INVBUF_%sVT_FF_nldm_220122.lib.gz SIMPLE_%sVT_FF_nldm_211120.lib.gz \
                 AO_%sVT_FF_nldm_211120.lib.gz OA_%sVT_FF_nldm_211120.lib.gz SEQ_%sVT_FF_nldm_220123.lib} {
    lappend fast_libs $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
# the macro has a typical view only, which serves both corners
lappend fast_libs $macro_lib
set rc_file $platform/setRC.tcl

# views that every stage reads
proc read_physical_views {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  read_lef $::macro_lef
}

proc read_timing_views {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc read_corner_timing_views {} {
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
}
# The flow leaves scan_en free, where each mode's constraints hold it, so that its loads get a
# buffer tree and the shift paths get hold repair.
# Slews are held below the sign-off limit, whose extraction reads some nets a few ps slower
# than the flow's (a hold buffer at 322 ps against 320 in the second whole run).
proc read_flow_constraints {} {
  read_sdc $::sdc_file
  unset_case_analysis [get_ports $::scan_enable_port]
  set_max_transition $::flow_max_slew [current_design]
}
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# the kit gives M8 and M9 no resistance, which stops drop analysis
set top_layer_rc {M8 8.4e-3 M9 8.9e-3}

# tracks: layer {x_offset x_pitch y_offset y_pitch}
set track_grid {
  M1 {0.009 0.036 0.009 0.036}
  M3 {0.009 0.036 0.009 0.036}
  M4 {0.009 0.036 0.012 0.048}
  M5 {0.012 0.048 0.012 0.048}
  M6 {0.012 0.048 0.016 0.064}
  M7 {0.016 0.064 0.016 0.064}
  M8 {0.116 0.080 0.116 0.080}
  M9 {0.116 0.080 0.116 0.080}
}
# horizontal M2 tracks sit at fixed heights inside each row, where the cells' pins are
set m2_row_offsets {0.045 0.081 0.117 0.153 0.189 0.225 0.270}
set m2_x {0.009 0.036}

# floorplan
set aspect_ratio 6.0
set start_utilization 0.62
# core rows and sites, frozen at RTL freeze
set frozen_outline {233 6940}
set utilization_limits {0.60 0.70}
set core_margin 1.08
set macro_grid_y 2.16
set macro_halo 2.0
set min_channel 14.0
set group_count 8
set fill_macro_regexp {fill.*lane[^0-9]*([0-9]+)}
set victim_macro_regexp {victim.*lane[^0-9]*([0-9]+)}
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25.0

# pins
set edge_pin_layers {north M5 south M5 west M4}
set pin_pitch 0.144
set pin_length 0.5

# routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set supply_pin_layer M9

# power grid
set power_net VDD
set ground_net VSS
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.6}
set strap_m6 {width 0.16 spacing 0.096 pitch 5.4 offset 1.2}
set strap_m7 {width 0.544 spacing 0.5 pitch 13.5 offset 5.0}
set strap_m8 {width 1.6 spacing 1.0 pitch 6.75 offset 3.0}
set strap_m9 {width 1.6 spacing 1.0 pitch 13.5 offset 5.0}
set macro_strap_m5 {width 0.12 spacing 0.42 pitch 1.08 offset 0.3}
set macro_strap_m6 {width 0.16 spacing 0.224 pitch 1.08 offset 0.3}
set macro_strap_m7 {width 0.544 spacing 0.5 pitch 3.04 offset 0.5}
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# scan
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set core_clock_port clk
set ring_clock_port ring_clk
set async_inputs {rst_n ring_rst_n}
set chain_count 16
set lockup_master DLLx1_ASAP7_75t_R
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}

# placement
set place_density 0.70
set flow_max_slew 290
set port_buffer BUFx2_ASAP7_75t_R
set tie_separation 0.5
set tie_cells {TIEHIx1_ASAP7_75t_R H TIEHIx1_ASAP7_75t_L H TIEHIx1_ASAP7_75t_SL H TIELOx1_ASAP7_75t_R L TIELOx1_ASAP7_75t_L L TIELOx1_ASAP7_75t_SL L}
set report_paths 5
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# clock tree
set clock_wire_layer M5
set trunk_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set trunk_ndr {width *2 spacing *2}
set macro_clock_pins {rclk wclk}
set macro_chain_buffer BUFx2_ASAP7_75t_R
set macro_gate_master ICGx4_ASAP7_75t_L
set macro_step_delay 25.0
set macro_tolerance 12.0
set macro_rounds 8
set clock_gate_master ICGx1_ASAP7_75t_R
set leaf_max_skew 30
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_margin 16
# hold repair names the buffers it inserts with this prefix
set hold_buffer_pattern hold*

# routing
# Repair on global routes aims past zero, because detailed routing and extraction move
# the worst slack by tens of ps either way.
set route_setup_margin 20
set filler_cells {}
foreach vt {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set cell_gds [list \
  $platform/gds/asap7sc7p5t_28_R_220121a.gds \
  $platform/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform/gds/asap7sc7p5t_28_SL_220121a.gds]
set layer_tech $platform/KLayout/asap7.lyt
