name,figure,value
bta,bench_beam_rate_per_kcycle,128
bta,bench_cycles,45131
bta,bench_delivered_ratio,1
bta,bench_dropped_samples,0
bta,bench_write_queue_full_cycles,0
bta,cell_area_um2,762961
bta,core_area_um2,2.91239e+06
bta,die_area_um2,2.96532e+06
bta,excepted_endpoints,4396
bta,exceptions,11
bta,hold_slack_ns,0.085719
bta,max_delays_ns,8.333
bta,period_ns,8.333
bta,power_mw,26.7839
bta,setup_slack_ns,1.62841
bta,synth_cells,26577
bta,timed_endpoints,45071
bta,wire_length_um,3.66524e+06
bta16,bench_beam_rate_per_kcycle,128
bta16,bench_cycles,45191
bta16,bench_delivered_ratio,1
bta16,bench_dropped_samples,0
bta16,bench_write_queue_full_cycles,0
bta16,cell_area_um2,878438
bta16,core_area_um2,3.08253e+06
bta16,die_area_um2,3.13698e+06
bta16,excepted_endpoints,4959
bta16,exceptions,11
bta16,hold_slack_ns,0.082775
bta16,max_delays_ns,8.333
bta16,period_ns,8.333
bta16,power_mw,34.6205
bta16,setup_slack_ns,2.1251
bta16,synth_cells,29009
bta16,timed_endpoints,52590
bta16,wire_length_um,3.93245e+06
bta16_160,bench_beam_rate_per_kcycle,128
bta16_160,bench_cycles,45376
bta16_160,bench_delivered_ratio,1
bta16_160,bench_dropped_samples,0
bta16_160,bench_write_queue_full_cycles,0
bta16_160,cell_area_um2,885846
bta16_160,core_area_um2,3.08253e+06
bta16_160,die_area_um2,3.13698e+06
bta16_160,excepted_endpoints,4958
bta16_160,exceptions,11
bta16_160,hold_slack_ns,0.093022
bta16_160,max_delays_ns,6.25
bta16_160,period_ns,6.25
bta16_160,power_mw,45.8239
bta16_160,setup_slack_ns,0.767626
bta16_160,synth_cells,29367
bta16_160,timed_endpoints,52587
bta16_160,wire_length_um,4.04519e+06
bta16_eco2,bench_beam_rate_per_kcycle,128
bta16_eco2,bench_cycles,45191
bta16_eco2,bench_delivered_ratio,1
bta16_eco2,bench_dropped_samples,0
bta16_eco2,bench_write_queue_full_cycles,0
bta16_eco2,cell_area_um2,862023
bta16_eco2,core_area_um2,3.08253e+06
bta16_eco2,die_area_um2,3.13698e+06
bta16_eco2,excepted_endpoints,4834
bta16_eco2,exceptions,11
bta16_eco2,hold_slack_ns,0.102331
bta16_eco2,max_delays_ns,8.333
bta16_eco2,period_ns,8.333
bta16_eco2,power_mw,33.7515
bta16_eco2,setup_slack_ns,1.61935
bta16_eco2,synth_cells,27871
bta16_eco2,timed_endpoints,51965
bta16_eco2,wire_length_um,3.83922e+06
bta_eco2,bench_beam_rate_per_kcycle,128
bta_eco2,bench_cycles,45131
bta_eco2,bench_delivered_ratio,1
bta_eco2,bench_dropped_samples,0
bta_eco2,bench_write_queue_full_cycles,0
bta_eco2,cell_area_um2,750374
bta_eco2,core_area_um2,2.91239e+06
bta_eco2,die_area_um2,2.96532e+06
bta_eco2,excepted_endpoints,4288
bta_eco2,exceptions,11
bta_eco2,hold_slack_ns,0.092897
bta_eco2,max_delays_ns,8.333
bta_eco2,period_ns,8.333
bta_eco2,power_mw,25.7919
bta_eco2,setup_slack_ns,1.70523
bta_eco2,synth_cells,25886
bta_eco2,timed_endpoints,44499
bta_eco2,wire_length_um,3.56918e+06
