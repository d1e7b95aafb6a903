# shift-mode timing views of the routed block, in ps and fF
# Drive, load, port delays, clock uncertainty and on-chip variation are left to the level
# that instances the block, as in the functional views.

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_propagated_clock [all_clocks]

# shift mode
set_case_analysis 1 [get_ports scan_en]

# The buffer macros have a typical view only. The instancing level derates the whole view
# by its own variation, so the macros keep here only their extra 5%.
set_timing_derate -early 0.95 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.05 -cell_delay [get_lib_cells */fakeregfile_32x46]

# resets
# The tester holds both resets inactive while the chains shift, so the views give them no arc.
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]
