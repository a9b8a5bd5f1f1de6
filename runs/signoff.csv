name,figure,value
bank,bench_burst_inserts_per_kcycle,1000
bank,bench_burst_lookups_per_kcycle,1000
bank,bench_cycles,11519
bank,bench_inserts_per_kcycle,250
bank,bench_lookup_latency_cycles,10
bank,bench_lookups_per_kcycle,1000
bank,bench_mixed_inserts_per_kcycle,826
bank,bench_mixed_lookups_per_kcycle,1000
bank,bench_one_bank_inserts_per_kcycle,383
bank,bench_one_bank_lookups_per_kcycle,1000
bank,bench_sustained_inserts_per_kcycle,1000
bank,bench_sustained_lookups_per_kcycle,1000
bank,bench_workload_end_ns,5592
bank,bench_workload_start_ns,1592
bank,cell_area_um2,3975.16
bank,core_area_um2,13966.7
bank,die_area_um2,14499.9
bank,excepted_endpoints,0
bank,exceptions,2
bank,hold_slack_ns,0.000447
bank,period_ns,1
bank,power_mw,42.9157
bank,setup_slack_ns,0.028077
bank,synth_cells,23154
bank,timed_endpoints,19832
bank,wire_length_um,289737
bank_eco,bench_burst_inserts_per_kcycle,1000
bank_eco,bench_burst_lookups_per_kcycle,1000
bank_eco,bench_cycles,11519
bank_eco,bench_inserts_per_kcycle,250
bank_eco,bench_lookup_latency_cycles,10
bank_eco,bench_lookups_per_kcycle,1000
bank_eco,bench_mixed_inserts_per_kcycle,826
bank_eco,bench_mixed_lookups_per_kcycle,1000
bank_eco,bench_one_bank_inserts_per_kcycle,383
bank_eco,bench_one_bank_lookups_per_kcycle,1000
bank_eco,bench_sustained_inserts_per_kcycle,1000
bank_eco,bench_sustained_lookups_per_kcycle,1000
bank_eco,bench_workload_end_ns,5592
bank_eco,bench_workload_start_ns,1592
bank_eco,cell_area_um2,3997.78
bank_eco,core_area_um2,13966.7
bank_eco,die_area_um2,14499.9
bank_eco,eco_cells,231
bank_eco,excepted_endpoints,0
bank_eco,exceptions,2
bank_eco,hold_slack_ns,-0.002186
bank_eco,period_ns,1
bank_eco,power_mw,43.0231
bank_eco,setup_slack_ns,-0.425829
bank_eco,synth_cells,23701
bank_eco,timed_endpoints,19832
bank_eco,wire_length_um,299762
frontend,bench_burst_inserts_per_kcycle,1000
frontend,bench_burst_lookups_per_kcycle,1000
frontend,bench_cycles,11519
frontend,bench_inserts_per_kcycle,250
frontend,bench_lookup_latency_cycles,10
frontend,bench_lookups_per_kcycle,1000
frontend,bench_mixed_inserts_per_kcycle,826
frontend,bench_mixed_lookups_per_kcycle,1000
frontend,bench_one_bank_inserts_per_kcycle,383
frontend,bench_one_bank_lookups_per_kcycle,1000
frontend,bench_sustained_inserts_per_kcycle,1000
frontend,bench_sustained_lookups_per_kcycle,1000
frontend,bench_workload_end_ns,5592
frontend,bench_workload_start_ns,1592
frontend,cell_area_um2,3945.49
frontend,core_area_um2,6327.69
frontend,die_area_um2,6925.7
frontend,excepted_endpoints,0
frontend,exceptions,2
frontend,hold_slack_ns,-0.020155
frontend,period_ns,1
frontend,power_mw,7.56944
frontend,setup_slack_ns,-0.03576
frontend,synth_cells,23476
frontend,timed_endpoints,18366
frontend,wire_length_um,259552
top,bench_burst_inserts_per_kcycle,1000
top,bench_burst_lookups_per_kcycle,1000
top,bench_cycles,11519
top,bench_inserts_per_kcycle,250
top,bench_lookup_latency_cycles,10
top,bench_lookups_per_kcycle,1000
top,bench_mixed_inserts_per_kcycle,826
top,bench_mixed_lookups_per_kcycle,1000
top,bench_one_bank_inserts_per_kcycle,383
top,bench_one_bank_lookups_per_kcycle,1000
top,bench_sustained_inserts_per_kcycle,1000
top,bench_sustained_lookups_per_kcycle,1000
top,bench_workload_end_ns,5592
top,bench_workload_start_ns,1592
top,cell_area_um2,1932.29
top,core_area_um2,89474.4
top,die_area_um2,91167.2
top,excepted_endpoints,8
top,exceptions,10
top,hold_slack_ns,0.012783
top,max_delays_ns,1
top,period_ns,1
top,power_mw,185.626
top,setup_slack_ns,0.018512
top,synth_cells,8190
top,timed_endpoints,10136
top,wire_length_um,294404
top_eco,bench_burst_inserts_per_kcycle,1000
top_eco,bench_burst_lookups_per_kcycle,1000
top_eco,bench_cycles,11519
top_eco,bench_inserts_per_kcycle,250
top_eco,bench_lookup_latency_cycles,10
top_eco,bench_lookups_per_kcycle,1000
top_eco,bench_mixed_inserts_per_kcycle,826
top_eco,bench_mixed_lookups_per_kcycle,1000
top_eco,bench_one_bank_inserts_per_kcycle,383
top_eco,bench_one_bank_lookups_per_kcycle,1000
top_eco,bench_sustained_inserts_per_kcycle,1000
top_eco,bench_sustained_lookups_per_kcycle,1000
top_eco,bench_workload_end_ns,5592
top_eco,bench_workload_start_ns,1592
top_eco,cell_area_um2,1932.29
top_eco,core_area_um2,89474.4
top_eco,die_area_um2,91167.2
top_eco,excepted_endpoints,8
top_eco,exceptions,10
top_eco,hold_slack_ns,0.012783
top_eco,max_delays_ns,1
top_eco,period_ns,1
top_eco,power_mw,186.056
top_eco,setup_slack_ns,0.018513
top_eco,synth_cells,8190
top_eco,timed_endpoints,10136
top_eco,wire_length_um,294404
