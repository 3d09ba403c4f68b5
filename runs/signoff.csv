name,figure,value
attnpool,bench_sweep_cycles,2048
attnpool,bench_value_lanes,8
attnpool,bench_workload_end_ns,23644
attnpool,bench_workload_start_ns,75
attnpool,cell_area_um2,5820.28
attnpool,core_area_um2,181385
attnpool,die_area_um2,183278
attnpool,excepted_endpoints,294
attnpool,exceptions,15
attnpool,hold_slack_ns,0.010881
attnpool,max_delays_ns,1.2987
attnpool,period_ns,1.2987
attnpool,power_mw,136.643
attnpool,setup_slack_ns,0.059815
attnpool,sweep_cycles_at_16_lanes,1024
attnpool,synth_cells,21537
attnpool,timed_endpoints,49834
attnpool,wire_length_um,1.06612e+06
attnpool_eco,bench_sweep_cycles,2048
attnpool_eco,bench_value_lanes,8
attnpool_eco,bench_workload_end_ns,23644
attnpool_eco,bench_workload_start_ns,75
attnpool_eco,cell_area_um2,5820.28
attnpool_eco,core_area_um2,181385
attnpool_eco,die_area_um2,183278
attnpool_eco,excepted_endpoints,294
attnpool_eco,exceptions,15
attnpool_eco,hold_slack_ns,0.010881
attnpool_eco,max_delays_ns,1.25
attnpool_eco,period_ns,1.25
attnpool_eco,power_mw,138.961
attnpool_eco,setup_slack_ns,0.04277
attnpool_eco,sweep_cycles_at_16_lanes,1024
attnpool_eco,synth_cells,21537
attnpool_eco,timed_endpoints,49834
attnpool_eco,wire_length_um,1.06612e+06
attnpool_fix,bench_sweep_cycles,2048
attnpool_fix,bench_value_lanes,8
attnpool_fix,bench_workload_end_ns,23644
attnpool_fix,bench_workload_start_ns,75
attnpool_fix,cell_area_um2,5820.28
attnpool_fix,core_area_um2,181385
attnpool_fix,die_area_um2,183278
attnpool_fix,excepted_endpoints,298
attnpool_fix,exceptions,15
attnpool_fix,hold_slack_ns,0.01101
attnpool_fix,max_delays_ns,1.25
attnpool_fix,period_ns,1.25
attnpool_fix,power_mw,138.965
attnpool_fix,setup_slack_ns,0.045037
attnpool_fix,sweep_cycles_at_16_lanes,1024
attnpool_fix,synth_cells,21523
attnpool_fix,timed_endpoints,49840
attnpool_fix,wire_length_um,1.06615e+06
attnpool_fix770,bench_sweep_cycles,2048
attnpool_fix770,bench_value_lanes,8
attnpool_fix770,bench_workload_end_ns,23644
attnpool_fix770,bench_workload_start_ns,75
attnpool_fix770,cell_area_um2,5820.28
attnpool_fix770,core_area_um2,181385
attnpool_fix770,die_area_um2,183278
attnpool_fix770,excepted_endpoints,298
attnpool_fix770,exceptions,15
attnpool_fix770,hold_slack_ns,0.01101
attnpool_fix770,max_delays_ns,1.2987
attnpool_fix770,period_ns,1.2987
attnpool_fix770,power_mw,136.647
attnpool_fix770,setup_slack_ns,0.062082
attnpool_fix770,sweep_cycles_at_16_lanes,1024
attnpool_fix770,synth_cells,21523
attnpool_fix770,timed_endpoints,49840
attnpool_fix770,wire_length_um,1.06615e+06
attnpool_slice,bench_sweep_cycles,2048
attnpool_slice,bench_value_lanes,8
attnpool_slice,bench_workload_end_ns,23644
attnpool_slice,bench_workload_start_ns,75
attnpool_slice,cell_area_um2,7785.69
attnpool_slice,core_area_um2,22362.5
attnpool_slice,die_area_um2,23042
attnpool_slice,excepted_endpoints,0
attnpool_slice,exceptions,2
attnpool_slice,hold_slack_ns,0.010789
attnpool_slice,period_ns,1.2987
attnpool_slice,power_mw,20.1823
attnpool_slice,setup_slack_ns,0.056628
attnpool_slice,synth_cells,38382
attnpool_slice,timed_endpoints,46126
attnpool_slice,wire_length_um,468925
attnpool_slice_eco,bench_sweep_cycles,2048
attnpool_slice_eco,bench_value_lanes,8
attnpool_slice_eco,bench_workload_end_ns,23644
attnpool_slice_eco,bench_workload_start_ns,75
attnpool_slice_eco,cell_area_um2,7785.69
attnpool_slice_eco,core_area_um2,22362.5
attnpool_slice_eco,die_area_um2,23042
attnpool_slice_eco,excepted_endpoints,0
attnpool_slice_eco,exceptions,2
attnpool_slice_eco,hold_slack_ns,0.010789
attnpool_slice_eco,period_ns,1.25
attnpool_slice_eco,power_mw,20.6307
attnpool_slice_eco,setup_slack_ns,0.025905
attnpool_slice_eco,synth_cells,38382
attnpool_slice_eco,timed_endpoints,46126
attnpool_slice_eco,wire_length_um,468925
