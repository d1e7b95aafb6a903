# scan shift mode, in ps and fF

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan_en is held high in shift mode, so every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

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

# core clock ports
# Chain 0 starts with the ring flops, so its input goes with the ring clock ports.
set core_inputs [get_ports {slc_* axi_* scan_en} -filter "direction == input"]
foreach chain {1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
    set core_inputs [concat $core_inputs [get_ports "scan_in\[$chain\]"]]
}
set core_outputs [get_ports {slc_* axi_* scan_out*} -filter "direction == output"]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# ring clock ports
set ring_inputs [get_ports {ring_in_* scan_in[0]}]
set ring_outputs [get_ports ring_out_*]
set_input_delay {*}$ring -max 3000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 3000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# reset inputs
# The tester holds both resets inactive while the chains shift.
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]
set_input_delay -clock clk -max 3000 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_input_delay -clock ring_clk -max 3000 [get_ports ring_rst_n]
set_input_delay -clock ring_clk -min 0 [get_ports ring_rst_n]

# ring and core crossings
# The tester drives both clocks in shift, but their trees are built apart. The functional
# crossings keep the bound that they have in functional mode.
set_max_delay 901 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The only shift path from the ring flops to the core flops passes the lockup latch, which adds
# half a period of hold margin, so no hold check is needed from ring to core.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Acknowledges, read data and the core reset level are bounded as in functional mode.
set_max_delay 901 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# No chain passes from core flops to ring flops, so only functional crossings remain here.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
