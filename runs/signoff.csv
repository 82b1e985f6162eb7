name,figure,value
tpg_slice,bench_bank_wait_latency_cycles,26
tpg_slice,bench_crossings_per_kcycle,300
tpg_slice,bench_cycles,3393
tpg_slice,bench_latency_cycles,26
tpg_slice,cell_area_um2,261294
tpg_slice,core_area_um2,889903
tpg_slice,die_area_um2,906454
tpg_slice,excepted_endpoints,2850
tpg_slice,exceptions,10
tpg_slice,hold_slack_ns,0.062639
tpg_slice,max_delays_ns,7.485
tpg_slice,period_ns,7.485
tpg_slice,power_mw,19.6432
tpg_slice,setup_slack_ns,0.412931
tpg_slice,synth_cells,16415
tpg_slice,timed_endpoints,8970
tpg_slice,wire_length_um,1.16559e+06
tpg_slice_eco,bench_bank_wait_latency_cycles,26
tpg_slice_eco,bench_crossings_per_kcycle,300
tpg_slice_eco,bench_cycles,3873
tpg_slice_eco,bench_latency_cycles,26
tpg_slice_eco,bench_parity_counts_checked,52
tpg_slice_eco,bench_parity_failing_reads,522
tpg_slice_eco,bench_parity_zeroed_returns,522
tpg_slice_eco,bench_void_checks,27
tpg_slice_eco,cell_area_um2,274110
tpg_slice_eco,core_area_um2,889903
tpg_slice_eco,die_area_um2,906454
tpg_slice_eco,excepted_endpoints,3030
tpg_slice_eco,exceptions,10
tpg_slice_eco,hold_slack_ns,0.050421
tpg_slice_eco,max_delays_ns,7.485
tpg_slice_eco,parity_reads_not_zeroed,0
tpg_slice_eco,period_ns,7.485
tpg_slice_eco,power_mw,20.5438
tpg_slice_eco,setup_slack_ns,0.16531
tpg_slice_eco,synth_cells,16670
tpg_slice_eco,timed_endpoints,9453
tpg_slice_eco,wire_length_um,1.23891e+06
tpg_top,bench_bank_wait_latency_cycles,26
tpg_top,bench_crossings_per_kcycle,300
tpg_top,bench_cycles,3393
tpg_top,bench_latency_cycles,26
tpg_top,cell_area_um2,388762
tpg_top,core_area_um2,5.25817e+06
tpg_top,die_area_um2,5.25817e+06
tpg_top,excepted_endpoints,5556
tpg_top,exceptions,13
tpg_top,hold_slack_ns,0.026688
tpg_top,max_delays_ns,7.485
tpg_top,period_ns,7.485
tpg_top,power_mw,108.73
tpg_top,setup_slack_ns,0.314473
tpg_top,synth_cells,17100
tpg_top,timed_endpoints,16863
tpg_top,wire_length_um,2.42155e+06
tpg_top_eco,bench_bank_wait_latency_cycles,26
tpg_top_eco,bench_crossings_per_kcycle,300
tpg_top_eco,bench_cycles,3873
tpg_top_eco,bench_latency_cycles,26
tpg_top_eco,bench_parity_counts_checked,52
tpg_top_eco,bench_parity_failing_reads,522
tpg_top_eco,bench_parity_zeroed_returns,522
tpg_top_eco,bench_void_checks,27
tpg_top_eco,cell_area_um2,388762
tpg_top_eco,core_area_um2,5.25817e+06
tpg_top_eco,die_area_um2,5.25817e+06
tpg_top_eco,excepted_endpoints,5556
tpg_top_eco,exceptions,13
tpg_top_eco,hold_slack_ns,0.031536
tpg_top_eco,max_delays_ns,7.485
tpg_top_eco,parity_reads_not_zeroed,0
tpg_top_eco,period_ns,7.485
tpg_top_eco,power_mw,112.421
tpg_top_eco,setup_slack_ns,0.315966
tpg_top_eco,synth_cells,17100
tpg_top_eco,timed_endpoints,16863
tpg_top_eco,wire_length_um,2.42155e+06
