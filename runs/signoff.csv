name,figure,value
titlis_iqc,bench_full_end_ns,15995.6
titlis_iqc,bench_full_start_ns,1563.5
titlis_iqc,bench_idle_end_ns,18654.4
titlis_iqc,bench_idle_start_ns,16396.5
titlis_iqc,bench_mon_cycles_per_frame,64
titlis_iqc,bench_mon_frames_dropped,0
titlis_iqc,bench_tap_update_cycles,773
titlis_iqc,bench_tx_latency_cycles,9
titlis_iqc,bench_tx_samples_per_cycle,8
titlis_iqc,cell_area_um2,10648.3
titlis_iqc,core_area_um2,21765
titlis_iqc,die_area_um2,23063.9
titlis_iqc,excepted_endpoints,2652
titlis_iqc,exceptions,18
titlis_iqc,hold_slack_ns,0.009559
titlis_iqc,max_delays_ns,0.94118
titlis_iqc,period_ns,0.94118
titlis_iqc,power_mw,89.8269
titlis_iqc,setup_slack_ns,0.020249
titlis_iqc,synth_cells,71276
titlis_iqc,timed_endpoints,41648
titlis_iqc,wire_length_um,346316
titlis_iqc_eco,bench_full_end_ns,15995.6
titlis_iqc_eco,bench_full_start_ns,1563.5
titlis_iqc_eco,bench_idle_end_ns,18654.4
titlis_iqc_eco,bench_idle_start_ns,16396.5
titlis_iqc_eco,bench_mon_cycles_per_frame,64
titlis_iqc_eco,bench_mon_frames_dropped,0
titlis_iqc_eco,bench_tap_update_cycles,773
titlis_iqc_eco,bench_tx_latency_cycles,9
titlis_iqc_eco,bench_tx_samples_per_cycle,8
titlis_iqc_eco,cell_area_um2,10682
titlis_iqc_eco,core_area_um2,21765
titlis_iqc_eco,die_area_um2,23063.9
titlis_iqc_eco,excepted_endpoints,2912
titlis_iqc_eco,exceptions,18
titlis_iqc_eco,hold_slack_ns,0.008267
titlis_iqc_eco,max_delays_ns,0.94118
titlis_iqc_eco,period_ns,0.94118
titlis_iqc_eco,power_mw,90.28
titlis_iqc_eco,setup_slack_ns,0.010229
titlis_iqc_eco,synth_cells,71313
titlis_iqc_eco,timed_endpoints,41648
titlis_iqc_eco,wire_length_um,382217
