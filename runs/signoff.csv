name,figure,value
rottnest_mshr,bench_fill_interval_cycles,2
rottnest_mshr,bench_fill_latency_cycles,4
rottnest_mshr,bench_level0_inherited_lost_cycles,1
rottnest_mshr,bench_level0_lost_cycles,0
rottnest_mshr,bench_writeback_interval_cycles,2
rottnest_mshr,cell_area_um2,13313.5
rottnest_mshr,core_area_um2,23576.2
rottnest_mshr,die_area_um2,24526.2
rottnest_mshr,excepted_endpoints,260
rottnest_mshr,exceptions,13
rottnest_mshr,hold_slack_ns,0.006986
rottnest_mshr,max_delays_ns,0.901
rottnest_mshr,period_ns,0.901
rottnest_mshr,power_mw,140.368
rottnest_mshr,setup_slack_ns,0.03432
rottnest_mshr,synth_cells,71585
rottnest_mshr,timed_endpoints,68514
rottnest_mshr,wire_length_um,677096
rottnest_mshr-eco1,bench_fill_interval_cycles,2
rottnest_mshr-eco1,bench_fill_latency_cycles,4
rottnest_mshr-eco1,bench_level0_inherited_lost_cycles,1
rottnest_mshr-eco1,bench_level0_lost_cycles,0
rottnest_mshr-eco1,bench_writeback_interval_cycles,2
rottnest_mshr-eco1,cell_area_um2,13259.3
rottnest_mshr-eco1,core_area_um2,23576.2
rottnest_mshr-eco1,die_area_um2,24526.2
rottnest_mshr-eco1,excepted_endpoints,260
rottnest_mshr-eco1,exceptions,13
rottnest_mshr-eco1,hold_slack_ns,0.0064
rottnest_mshr-eco1,max_delays_ns,0.901
rottnest_mshr-eco1,period_ns,0.901
rottnest_mshr-eco1,power_mw,140.314
rottnest_mshr-eco1,setup_slack_ns,0.016778
rottnest_mshr-eco1,synth_cells,71261
rottnest_mshr-eco1,timed_endpoints,68394
rottnest_mshr-eco1,wire_length_um,691504
