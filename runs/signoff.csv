name,figure,value
bank,bench_cycles,12377
bank,bench_inserts_per_kcycle,250
bank,bench_lookup_latency_cycles,10
bank,bench_lookups_per_kcycle,1000
bank,bench_workload_end_ns,6450
bank,bench_workload_start_ns,2450
bank,cell_area_um2,4404.27
bank,core_area_um2,15126.8
bank,die_area_um2,15683.9
bank,excepted_endpoints,0
bank,exceptions,2
bank,hold_slack_ns,0.004319
bank,period_ns,1
bank,power_mw,43.6079
bank,setup_slack_ns,-0.038758
bank,synth_cells,23303
bank,timed_endpoints,19832
bank,wire_length_um,276930
