name,figure,value
snohomish_brd,bench_idle_end_ns,7529.83
snohomish_brd,bench_idle_start_ns,4478.78
snohomish_brd,bench_pilot_to_data_cycles,19
snohomish_brd,bench_samples_per_cycle,2
snohomish_brd,bench_segment_cycles,530
snohomish_brd,cell_area_um2,9774.8
snohomish_brd,core_area_um2,40011
snohomish_brd,die_area_um2,41805.6
snohomish_brd,excepted_endpoints,8
snohomish_brd,exceptions,8
snohomish_brd,hold_slack_ns,0.011032
snohomish_brd,macro_liberty_power_mw,4.02757
snohomish_brd,max_delays_ns,0.445
snohomish_brd,period_ns,0.889
snohomish_brd,power_mw,49.3663
snohomish_brd,setup_slack_ns,0.030128
snohomish_brd,synth_cells,64798
snohomish_brd,timed_endpoints,42388
snohomish_brd,wire_length_um,475524
snohomish_brd_eco1,bench_idle_end_ns,7529.83
snohomish_brd_eco1,bench_idle_start_ns,4478.78
snohomish_brd_eco1,bench_pilot_to_data_cycles,19
snohomish_brd_eco1,bench_samples_per_cycle,2
snohomish_brd_eco1,bench_segment_cycles,530
snohomish_brd_eco1,cell_area_um2,9840.3
snohomish_brd_eco1,core_area_um2,40011
snohomish_brd_eco1,die_area_um2,41805.6
snohomish_brd_eco1,excepted_endpoints,8
snohomish_brd_eco1,exceptions,8
snohomish_brd_eco1,hold_slack_ns,0.011032
snohomish_brd_eco1,macro_liberty_power_mw,4.02581
snohomish_brd_eco1,max_delays_ns,0.445
snohomish_brd_eco1,period_ns,0.889
snohomish_brd_eco1,power_mw,49.3884
snohomish_brd_eco1,setup_slack_ns,0.030128
snohomish_brd_eco1,synth_cells,63931
snohomish_brd_eco1,timed_endpoints,42648
snohomish_brd_eco1,wire_length_um,479465
snohomish_brd_eco2,bench_idle_end_ns,7529.83
snohomish_brd_eco2,bench_idle_start_ns,4478.78
snohomish_brd_eco2,bench_pilot_to_data_cycles,19
snohomish_brd_eco2,bench_samples_per_cycle,2
snohomish_brd_eco2,bench_segment_cycles,530
snohomish_brd_eco2,cell_area_um2,9844.63
snohomish_brd_eco2,core_area_um2,40011
snohomish_brd_eco2,die_area_um2,41805.6
snohomish_brd_eco2,excepted_endpoints,8
snohomish_brd_eco2,exceptions,8
snohomish_brd_eco2,hold_slack_ns,0.011032
snohomish_brd_eco2,macro_liberty_power_mw,4.02581
snohomish_brd_eco2,max_delays_ns,0.445
snohomish_brd_eco2,period_ns,0.889
snohomish_brd_eco2,power_mw,49.3931
snohomish_brd_eco2,setup_slack_ns,0.030128
snohomish_brd_eco2,synth_cells,64397
snohomish_brd_eco2,timed_endpoints,42648
snohomish_brd_eco2,wire_length_um,479759
