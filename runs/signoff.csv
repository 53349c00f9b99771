name,figure,value
moire_bank,bench_cycles,3993
moire_bank,bench_lines_per_kcycle,1000
moire_bank,bench_load_hit_latency,8
moire_bank,bench_store_lines_per_kcycle,897
moire_bank,cell_area_um2,5553.73
moire_bank,core_area_um2,27417.8
moire_bank,die_area_um2,28209.7
moire_bank,excepted_endpoints,0
moire_bank,exceptions,2
moire_bank,hold_slack_ns,-0.038017
moire_bank,period_ns,1.111
moire_bank,power_mw,73.7692
moire_bank,setup_slack_ns,-0.015196
moire_bank,synth_cells,31331
moire_bank,timed_endpoints,29588
moire_bank,wire_length_um,477309
moire_l1d,bench_cycles,3993
moire_l1d,bench_lines_per_kcycle,1000
moire_l1d,bench_load_hit_latency,8
moire_l1d,bench_store_lines_per_kcycle,897
moire_l1d,cell_area_um2,6280.51
moire_l1d,core_area_um2,173224
moire_l1d,die_area_um2,175137
moire_l1d,excepted_endpoints,304
moire_l1d,exceptions,14
moire_l1d,hold_slack_ns,-0.041649
moire_l1d,max_delays_ns,1
moire_l1d,period_ns,1.111
moire_l1d,power_mw,407.36
moire_l1d,setup_slack_ns,-0.18816
moire_l1d,synth_cells,17804
moire_l1d,timed_endpoints,34120
moire_l1d,wire_length_um,1.46324e+06
moire_l1d_b0,bench_cycles,3988
moire_l1d_b0,bench_lines_per_kcycle,1000
moire_l1d_b0,bench_load_hit_latency,8
moire_l1d_b0,bench_store_lines_per_kcycle,897
moire_l1d_b0,cell_area_um2,6280.51
moire_l1d_b0,core_area_um2,173224
moire_l1d_b0,die_area_um2,175137
moire_l1d_b0,excepted_endpoints,304
moire_l1d_b0,exceptions,14
moire_l1d_b0,hold_slack_ns,-0.041649
moire_l1d_b0,max_delays_ns,1
moire_l1d_b0,period_ns,1.111
moire_l1d_b0,power_mw,407.07
moire_l1d_b0,setup_slack_ns,-0.18816
moire_l1d_b0,synth_cells,17804
moire_l1d_b0,timed_endpoints,34120
moire_l1d_b0,wire_length_um,1.46324e+06
moire_lookup,bench_cycles,3993
moire_lookup,bench_lines_per_kcycle,1000
moire_lookup,bench_load_hit_latency,8
moire_lookup,bench_store_lines_per_kcycle,897
moire_lookup,cell_area_um2,3723.54
moire_lookup,core_area_um2,10989.2
moire_lookup,die_area_um2,11584.3
moire_lookup,excepted_endpoints,72
moire_lookup,exceptions,22
moire_lookup,hold_slack_ns,-0.033868
moire_lookup,max_delays_ns,1
moire_lookup,period_ns,1.111
moire_lookup,power_mw,94.1268
moire_lookup,setup_slack_ns,-0.021147
moire_lookup,synth_cells,21900
moire_lookup,timed_endpoints,18116
moire_lookup,wire_length_um,215398
moire_lookup_b0,bench_cycles,3988
moire_lookup_b0,bench_lines_per_kcycle,1000
moire_lookup_b0,bench_load_hit_latency,8
moire_lookup_b0,bench_store_lines_per_kcycle,897
moire_lookup_b0,cell_area_um2,3723.54
moire_lookup_b0,core_area_um2,10989.2
moire_lookup_b0,die_area_um2,11584.3
moire_lookup_b0,excepted_endpoints,76
moire_lookup_b0,exceptions,22
moire_lookup_b0,hold_slack_ns,-0.033866
moire_lookup_b0,max_delays_ns,1
moire_lookup_b0,period_ns,1.111
moire_lookup_b0,power_mw,93.9857
moire_lookup_b0,setup_slack_ns,-0.217309
moire_lookup_b0,synth_cells,21724
moire_lookup_b0,timed_endpoints,18118
moire_lookup_b0,wire_length_um,215831
