name,figure,value
hla_slice,bench_hot_slice_records_per_kcycle,500
hla_slice,bench_idle_end_ns,16667.5
hla_slice,bench_idle_start_ns,1217.4
hla_slice,bench_quarter_end_ns,11364.1
hla_slice,bench_quarter_records_per_kcycle,125
hla_slice,bench_quarter_start_ns,2318.8
hla_slice,bench_sweep_hot_slice_records_per_kcycle,500
hla_slice,bench_workload_end_ns,10513.5
hla_slice,bench_workload_records_per_kcycle,500
hla_slice,bench_workload_start_ns,2971.4
hla_slice,cell_area_um2,3186.95
hla_slice,core_area_um2,15828.3
hla_slice,die_area_um2,16937.3
hla_slice,excepted_endpoints,0
hla_slice,exceptions,2
hla_slice,hold_slack_ns,0.004245
hla_slice,period_ns,0.943
hla_slice,power_mw,24.3018
hla_slice,setup_slack_ns,0.033951
hla_slice,synth_cells,16611
hla_slice,timed_endpoints,31421
hla_slice,wire_length_um,183304
