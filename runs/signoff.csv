name,figure,value
staurolite_tq,bench_lanes,2
staurolite_tq,bench_latency_cycles,670
staurolite_tq,bench_region_cycles,512
staurolite_tq,bench_workload_end_ns,27350
staurolite_tq,bench_workload_start_ns,14056
staurolite_tq,cell_area_um2,8168.94
staurolite_tq,core_area_um2,23519.3
staurolite_tq,die_area_um2,24863
staurolite_tq,excepted_endpoints,930
staurolite_tq,exceptions,18
staurolite_tq,hold_slack_ns,0.010013
staurolite_tq,latency_cycles_at_4_lanes,335
staurolite_tq,max_delays_ns,1
staurolite_tq,period_ns,1
staurolite_tq,power_mw,77.1285
staurolite_tq,region_cycles_at_4_lanes,256
staurolite_tq,setup_slack_ns,0.031869
staurolite_tq,synth_cells,54761
staurolite_tq,timed_endpoints,32988
staurolite_tq,wire_length_um,292323
