name,figure,value
levanzo_e2ec,bench_latency_cycles,7
levanzo_e2ec,bench_single_bank_latency_cycles,7
levanzo_e2ec,bench_single_bank_throughput_pct,100
levanzo_e2ec,bench_throughput_pct,100
levanzo_e2ec,cell_area_um2,1.51953e+06
levanzo_e2ec,core_area_um2,2.90249e+06
levanzo_e2ec,die_area_um2,2.96104e+06
levanzo_e2ec,excepted_endpoints,248
levanzo_e2ec,exceptions,14
levanzo_e2ec,hold_slack_ns,0.053177
levanzo_e2ec,max_delays_ns,7.5
levanzo_e2ec,period_ns,7.5
levanzo_e2ec,power_mw,98.9604
levanzo_e2ec,setup_slack_ns,0.006604
levanzo_e2ec,synth_cells,109220
levanzo_e2ec,timed_endpoints,54639
levanzo_e2ec,wire_length_um,5.62369e+06
