name,figure,value
rsfec,bench_cycles,7485
rsfec,bench_throughput_gbps,425.02
rsfec,bench_workload_end_ns,4927.8
rsfec,bench_workload_start_ns,1344
rsfec,cell_area_um2,33689.1
rsfec,core_area_um2,78440.4
rsfec,die_area_um2,79655.8
rsfec,excepted_endpoints,352
rsfec,exceptions,20
rsfec,hold_slack_ns,0.008692
rsfec,max_delays_ns,18.294
rsfec,period_ns,0.6588
rsfec,power_mw,251.194
rsfec,setup_slack_ns,0.01898
rsfec,synth_cells,197084
rsfec,timed_endpoints,119634
rsfec,wire_length_um,1.61491e+06
