name,figure,value
tsc_tile,bench_activity_end_ns,7970
tsc_tile,bench_activity_start_ns,4171
tsc_tile,bench_header_latency_cycles,36
tsc_tile,bench_towers_per_cycle,64
tsc_tile,cell_area_um2,3671.9
tsc_tile,core_area_um2,6614.65
tsc_tile,die_area_um2,6802.44
tsc_tile,excepted_endpoints,0
tsc_tile,exceptions,2
tsc_tile,hold_slack_ns,0.010272
tsc_tile,period_ns,0.891
tsc_tile,power_mw,10.2555
tsc_tile,setup_slack_ns,0.01127
tsc_tile,synth_cells,27071
tsc_tile,timed_endpoints,11902
tsc_tile,wire_length_um,173169
tsc_top,bench_activity_end_ns,7970
tsc_top,bench_activity_start_ns,4171
tsc_top,bench_header_latency_cycles,36
tsc_top,bench_towers_per_cycle,64
tsc_top,cell_area_um2,10597.4
tsc_top,core_area_um2,172967
tsc_top,die_area_um2,174802
tsc_top,excepted_endpoints,4
tsc_top,exceptions,6
tsc_top,hold_slack_ns,0.003639
tsc_top,max_delays_ns,0.891
tsc_top,period_ns,0.891
tsc_top,power_mw,208.685
tsc_top,setup_slack_ns,0.005076
tsc_top,synth_cells,50972
tsc_top,timed_endpoints,61466
tsc_top,wire_length_um,1.12261e+06
