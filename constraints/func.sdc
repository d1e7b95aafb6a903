# functional mode, in ps and fF

# clocks
create_clock -name clk -period 901 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan_en is held low in functional mode, so every clock gate follows its own enable
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The buffer macros have a typical view only, so their own delays carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# slice ports
set slice_inputs [get_ports slc_* -filter "direction == input"]
set slice_outputs [get_ports slc_* -filter "direction == output"]
set_input_delay {*}$core -max 360 $slice_inputs
set_input_delay {*}$core -min 0 $slice_inputs
set_output_delay {*}$core -max 360 $slice_outputs
set_output_delay {*}$core -min 0 $slice_outputs

# AXI manager ports
set axi_inputs [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$core -max 450 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 450 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# register ring ports
set ring_inputs [get_ports ring_in_*]
set ring_outputs [get_ports ring_out_*]
set_input_delay {*}$ring -max 2500 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 2500 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# scan ports, 30% of the period of the clock that takes them
# Chain 0 starts with the ring flops, so its input is timed against the ring clock.
set core_scan_inputs [get_ports scan_en]
foreach chain {1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
    set core_scan_inputs [concat $core_scan_inputs [get_ports "scan_in\[$chain\]"]]
}
set ring_scan_inputs [get_ports {scan_in[0]}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core -max 270 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_input_delay {*}$ring -max 1500 $ring_scan_inputs
set_input_delay {*}$ring -min 0 $ring_scan_inputs
set_output_delay {*}$core -max 270 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs

# reset inputs
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set reset_inputs [get_ports {rst_n ring_rst_n}]
# Both resets are asynchronous and pass a reset synchronizer of their own domain, so their
# paths are bounded to one core period.
set_max_delay 901 -ignore_clock_latency -from $reset_inputs
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from $reset_inputs

# ring and core crossings
# Requests pass a two-flop synchronizer and their data are held until it has been seen, so the
# ring to core paths need only a bound of one core period.
set_max_delay 901 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The ring clock is asynchronous to the core clock, so no hold relation exists between them.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Acknowledges, read data and the core reset level cross the same way back to the ring.
set_max_delay 901 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The core clock is asynchronous to the ring clock, so no hold relation exists between them.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
