name,figure,value
rsfec,bench_cycles,7485
rsfec,bench_throughput_gbps,425.02
rsfec,bench_workload_end_ns,4927.8
rsfec,bench_workload_start_ns,1344
rsfec,cell_area_um2,33738.5
rsfec,core_area_um2,78597.3
rsfec,die_area_um2,79813.8
rsfec,excepted_endpoints,349
rsfec,exceptions,20
rsfec,hold_slack_ns,0.006035
rsfec,max_delays_ns,18.294
rsfec,period_ns,0.6588
rsfec,power_mw,251.424
rsfec,setup_slack_ns,0.011827
rsfec,synth_cells,197937
rsfec,timed_endpoints,119958
rsfec,wire_length_um,1.62835e+06
rsfec_eco1,bench_cycles,7485
rsfec_eco1,bench_throughput_gbps,425.02
rsfec_eco1,bench_workload_end_ns,4927.8
rsfec_eco1,bench_workload_start_ns,1344
rsfec_eco1,cell_area_um2,34269.8
rsfec_eco1,core_area_um2,78440.4
rsfec_eco1,die_area_um2,79655.8
rsfec_eco1,excepted_endpoints,352
rsfec_eco1,exceptions,20
rsfec_eco1,hold_slack_ns,0.008358
rsfec_eco1,max_delays_ns,18.294
rsfec_eco1,period_ns,0.6588
rsfec_eco1,power_mw,253.169
rsfec_eco1,setup_slack_ns,0.000439
rsfec_eco1,synth_cells,197084
rsfec_eco1,timed_endpoints,119634
rsfec_eco1,wire_length_um,1.66781e+06
