name,figure,value
vireo_tr,bench_ff_residual_ratio_d262,0.119
vireo_tr,bench_ff_residual_ratio_d279,0.048
vireo_tr,bench_ff_residual_ratio_d5,1.807
vireo_tr,bench_ff_residual_ratio_d511,0.048
vireo_tr,bench_fixed_latency_cycles,15
vireo_tr,bench_lock_phase_spread_ui,0.013
vireo_tr,bench_lock_worst_phase_ui,0.0229
vireo_tr,bench_loop_latency_cycles,18
vireo_tr,bench_samples_per_cycle,8
vireo_tr,bench_tone_hold_error_steps,2
vireo_tr,bench_tone_settled_error_steps,2
vireo_tr,bench_tone_step_windows,2
vireo_tr,bench_workload_end_ns,13303.6
vireo_tr,bench_workload_start_ns,7912.4
vireo_tr,cell_area_um2,17107.6
vireo_tr,core_area_um2,33950.2
vireo_tr,die_area_um2,35656.8
vireo_tr,excepted_endpoints,714
vireo_tr,exceptions,15
vireo_tr,hold_slack_ns,0.001739
vireo_tr,max_delays_ns,0.909
vireo_tr,period_ns,0.909
vireo_tr,power_mw,102.614
vireo_tr,setup_slack_ns,0.007665
vireo_tr,synth_cells,121594
vireo_tr,timed_endpoints,47138
vireo_tr,wire_length_um,632143
