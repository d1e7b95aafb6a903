# timing views of the routed block, in ps and fF
# Drive, load, port delays, clock uncertainty and on-chip variation are left to the level
# that instances the block, because a view that held them would count them twice there.

# clocks
create_clock -name clk -period 901 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_propagated_clock [all_clocks]

# functional mode
set_case_analysis 0 [get_ports scan_en]

# The buffer macros have a typical view only. The instancing level derates the whole view
# by its own variation, so the macros keep here only their extra 5%.
set_timing_derate -early 0.95 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.05 -cell_delay [get_lib_cells */fakeregfile_32x46]

# resets
# Both resets are asynchronous and pass a reset synchronizer of their own domain.
set reset_inputs [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from $reset_inputs
