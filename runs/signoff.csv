name,figure,value
bta,bench_beam_rate_per_kcycle,128
bta,bench_cycles,45131
bta,bench_delivered_ratio,1
bta,bench_dropped_samples,0
bta,bench_write_queue_full_cycles,0
bta,cell_area_um2,831325
bta,core_area_um2,2.91239e+06
bta,die_area_um2,2.96532e+06
bta,excepted_endpoints,4195
bta,exceptions,11
bta,hold_slack_ns,0.075179
bta,max_delays_ns,8.333
bta,period_ns,8.333
bta,power_mw,52.2632
bta,setup_slack_ns,1.76555
bta,synth_cells,35616
bta,timed_endpoints,44019
bta,wire_length_um,3.75594e+06
bta16,bench_beam_rate_per_kcycle,128
bta16,bench_cycles,45191
bta16,bench_delivered_ratio,1
bta16,bench_dropped_samples,0
bta16,bench_write_queue_full_cycles,0
bta16,cell_area_um2,947295
bta16,core_area_um2,3.08253e+06
bta16,die_area_um2,3.13698e+06
bta16,excepted_endpoints,4738
bta16,exceptions,11
bta16,hold_slack_ns,0.083293
bta16,max_delays_ns,8.333
bta16,period_ns,8.333
bta16,power_mw,66.1873
bta16,setup_slack_ns,1.85793
bta16,synth_cells,39554
bta16,timed_endpoints,51576
bta16,wire_length_um,4.14343e+06
bta16_eco1,bench_beam_rate_per_kcycle,128
bta16_eco1,bench_cycles,45191
bta16_eco1,bench_delivered_ratio,1
bta16_eco1,bench_dropped_samples,0
bta16_eco1,bench_write_queue_full_cycles,0
bta16_eco1,cell_area_um2,948897
bta16_eco1,core_area_um2,3.08253e+06
bta16_eco1,die_area_um2,3.13698e+06
bta16_eco1,excepted_endpoints,4818
bta16_eco1,exceptions,11
bta16_eco1,hold_slack_ns,0.083317
bta16_eco1,max_delays_ns,8.333
bta16_eco1,period_ns,8.333
bta16_eco1,power_mw,66.256
bta16_eco1,setup_slack_ns,1.49463
bta16_eco1,synth_cells,39143
bta16_eco1,timed_endpoints,51638
bta16_eco1,wire_length_um,4.1532e+06
bta_eco1,bench_beam_rate_per_kcycle,128
bta_eco1,bench_cycles,45131
bta_eco1,bench_delivered_ratio,1
bta_eco1,bench_dropped_samples,0
bta_eco1,bench_write_queue_full_cycles,0
bta_eco1,cell_area_um2,832862
bta_eco1,core_area_um2,2.91239e+06
bta_eco1,die_area_um2,2.96532e+06
bta_eco1,excepted_endpoints,4275
bta_eco1,exceptions,11
bta_eco1,hold_slack_ns,0.075164
bta_eco1,max_delays_ns,8.333
bta_eco1,period_ns,8.333
bta_eco1,power_mw,52.3257
bta_eco1,setup_slack_ns,1.76526
bta_eco1,synth_cells,35919
bta_eco1,timed_endpoints,44081
bta_eco1,wire_length_um,3.77026e+06
