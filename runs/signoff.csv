name,figure,value
attnpool,bench_sweep_cycles,2048
attnpool,bench_value_lanes,8
attnpool,bench_workload_end_ns,23644
attnpool,bench_workload_start_ns,75
attnpool,cell_area_um2,9436.53
attnpool,core_area_um2,181385
attnpool,die_area_um2,183278
attnpool,excepted_endpoints,294
attnpool,exceptions,15
attnpool,hold_slack_ns,0.008668
attnpool,max_delays_ns,1.2987
attnpool,period_ns,1.2987
attnpool,power_mw,208.701
attnpool,setup_slack_ns,0.018013
attnpool,sweep_cycles_at_16_lanes,1024
attnpool,synth_cells,21642
attnpool,timed_endpoints,49788
attnpool,wire_length_um,1.19146e+06
attnpool_slice,bench_sweep_cycles,2048
attnpool_slice,bench_value_lanes,8
attnpool_slice,bench_workload_end_ns,23644
attnpool_slice,bench_workload_start_ns,75
attnpool_slice,cell_area_um2,8246.17
attnpool_slice,core_area_um2,22362.5
attnpool_slice,die_area_um2,23042
attnpool_slice,excepted_endpoints,0
attnpool_slice,exceptions,2
attnpool_slice,hold_slack_ns,0.003799
attnpool_slice,period_ns,1.2987
attnpool_slice,power_mw,29.3971
attnpool_slice,setup_slack_ns,0.043574
attnpool_slice,synth_cells,38449
attnpool_slice,timed_endpoints,46084
attnpool_slice,wire_length_um,436989
