name,figure,value
staurolite_tq,bench_lanes,4
staurolite_tq,bench_latency_cycles,325
staurolite_tq,bench_region_cycles,256
staurolite_tq,bench_workload_end_ns,21222
staurolite_tq,bench_workload_start_ns,14056
staurolite_tq,cell_area_um2,12049.8
staurolite_tq,core_area_um2,30895.1
staurolite_tq,die_area_um2,32432.4
staurolite_tq,excepted_endpoints,892
staurolite_tq,exceptions,18
staurolite_tq,hold_slack_ns,-0.002733
staurolite_tq,latency_cycles_at_4_lanes,325
staurolite_tq,max_delays_ns,1
staurolite_tq,period_ns,1
staurolite_tq,power_mw,86.9769
staurolite_tq,region_cycles_at_4_lanes,256
staurolite_tq,setup_slack_ns,-0.018902
staurolite_tq,synth_cells,80765
staurolite_tq,timed_endpoints,39206
staurolite_tq,wire_length_um,427866
