name,figure,value
staurolite_tq-1000,bench_lanes,2
staurolite_tq-1000,bench_latency_cycles,670
staurolite_tq-1000,bench_region_cycles,512
staurolite_tq-1000,bench_workload_end_ns,27350
staurolite_tq-1000,bench_workload_start_ns,14056
staurolite_tq-1000,cell_area_um2,8170.75
staurolite_tq-1000,core_area_um2,23519.3
staurolite_tq-1000,die_area_um2,24863
staurolite_tq-1000,excepted_endpoints,930
staurolite_tq-1000,exceptions,18
staurolite_tq-1000,hold_slack_ns,0.010032
staurolite_tq-1000,latency_cycles_at_4_lanes,335
staurolite_tq-1000,logic_energy_per_cycle_pj,59.1277
staurolite_tq-1000,max_delays_ns,1
staurolite_tq-1000,period_ns,1
staurolite_tq-1000,power_mw,77.1277
staurolite_tq-1000,region_cycles_at_4_lanes,256
staurolite_tq-1000,setup_slack_ns,0.03787
staurolite_tq-1000,synth_cells,54763
staurolite_tq-1000,timed_endpoints,32988
staurolite_tq-1000,wire_length_um,291128
staurolite_tq-1100,bench_lanes,2
staurolite_tq-1100,bench_latency_cycles,670
staurolite_tq-1100,bench_region_cycles,512
staurolite_tq-1100,bench_workload_end_ns,26151.6
staurolite_tq-1100,bench_workload_start_ns,14056.8
staurolite_tq-1100,cell_area_um2,8205.7
staurolite_tq-1100,core_area_um2,23519.3
staurolite_tq-1100,die_area_um2,24863
staurolite_tq-1100,excepted_endpoints,930
staurolite_tq-1100,exceptions,18
staurolite_tq-1100,hold_slack_ns,0.010055
staurolite_tq-1100,latency_cycles_at_4_lanes,335
staurolite_tq-1100,logic_energy_per_cycle_pj,58.9503
staurolite_tq-1100,max_delays_ns,1.909
staurolite_tq-1100,period_ns,0.909
staurolite_tq-1100,power_mw,82.8518
staurolite_tq-1100,region_cycles_at_4_lanes,256
staurolite_tq-1100,setup_slack_ns,0.01216
staurolite_tq-1100,synth_cells,54763
staurolite_tq-1100,timed_endpoints,32988
staurolite_tq-1100,wire_length_um,290777
staurolite_tq4-1000,bench_lanes,4
staurolite_tq4-1000,bench_latency_cycles,325
staurolite_tq4-1000,bench_region_cycles,256
staurolite_tq4-1000,bench_workload_end_ns,21222
staurolite_tq4-1000,bench_workload_start_ns,14056
staurolite_tq4-1000,cell_area_um2,11669
staurolite_tq4-1000,core_area_um2,31085.2
staurolite_tq4-1000,die_area_um2,32627.2
staurolite_tq4-1000,excepted_endpoints,892
staurolite_tq4-1000,exceptions,18
staurolite_tq4-1000,hold_slack_ns,0.010023
staurolite_tq4-1000,latency_cycles_at_4_lanes,325
staurolite_tq4-1000,max_delays_ns,1
staurolite_tq4-1000,period_ns,1
staurolite_tq4-1000,power_mw,86.1325
staurolite_tq4-1000,region_cycles_at_4_lanes,256
staurolite_tq4-1000,setup_slack_ns,0.022381
staurolite_tq4-1000,synth_cells,81461
staurolite_tq4-1000,timed_endpoints,39312
staurolite_tq4-1000,wire_length_um,402293
