name,figure,value
levanzo_e2ec,bench_latency_cycles,7
levanzo_e2ec,bench_single_bank_latency_cycles,7
levanzo_e2ec,bench_single_bank_throughput_pct,100
levanzo_e2ec,bench_throughput_pct,100
levanzo_e2ec,cell_area_um2,1.53164e+06
levanzo_e2ec,core_area_um2,2.90249e+06
levanzo_e2ec,die_area_um2,2.96104e+06
levanzo_e2ec,excepted_endpoints,248
levanzo_e2ec,exceptions,14
levanzo_e2ec,hold_slack_ns,0.07191
levanzo_e2ec,max_delays_ns,7.5
levanzo_e2ec,period_ns,7.5
levanzo_e2ec,power_mw,100.073
levanzo_e2ec,setup_slack_ns,0.052071
levanzo_e2ec,synth_cells,109220
levanzo_e2ec,timed_endpoints,54639
levanzo_e2ec,wire_length_um,5.80933e+06
levanzo_e2ec_inject,bench_latency_cycles,7
levanzo_e2ec_inject,bench_single_bank_latency_cycles,7
levanzo_e2ec_inject,bench_single_bank_throughput_pct,100
levanzo_e2ec_inject,bench_throughput_pct,100
levanzo_e2ec_inject,cell_area_um2,1.53763e+06
levanzo_e2ec_inject,core_area_um2,2.90249e+06
levanzo_e2ec_inject,die_area_um2,2.96104e+06
levanzo_e2ec_inject,excepted_endpoints,248
levanzo_e2ec_inject,exceptions,14
levanzo_e2ec_inject,hold_slack_ns,0.07191
levanzo_e2ec_inject,max_delays_ns,7.5
levanzo_e2ec_inject,period_ns,7.5
levanzo_e2ec_inject,power_mw,100.426
levanzo_e2ec_inject,setup_slack_ns,0.03666
levanzo_e2ec_inject,synth_cells,109080
levanzo_e2ec_inject,timed_endpoints,54844
levanzo_e2ec_inject,wire_length_um,5.86979e+06
