name,figure,value
walvis_dpd,bench_gram_cycles,10371
walvis_dpd,bench_iteration_cycles,33272
walvis_dpd,cell_area_um2,12094.6
walvis_dpd,core_area_um2,37780.9
walvis_dpd,die_area_um2,39920
walvis_dpd,excepted_endpoints,892
walvis_dpd,exceptions,6
walvis_dpd,hold_slack_ns,0.008325
walvis_dpd,max_delays_ns,1
walvis_dpd,period_ns,1
walvis_dpd,power_mw,65.3775
walvis_dpd,setup_slack_ns,0.014455
walvis_dpd,synth_cells,69516
walvis_dpd,timed_endpoints,57796
walvis_dpd,wire_length_um,695671
walvis_dpd_eco1,bench_gram_cycles,10371
walvis_dpd_eco1,bench_iteration_cycles,33272
walvis_dpd_eco1,cell_area_um2,12109.4
walvis_dpd_eco1,core_area_um2,37780.9
walvis_dpd_eco1,die_area_um2,39920
walvis_dpd_eco1,excepted_endpoints,892
walvis_dpd_eco1,exceptions,6
walvis_dpd_eco1,hold_slack_ns,0.008992
walvis_dpd_eco1,max_delays_ns,1
walvis_dpd_eco1,period_ns,1
walvis_dpd_eco1,power_mw,65.4012
walvis_dpd_eco1,setup_slack_ns,0.015931
walvis_dpd_eco1,synth_cells,68387
walvis_dpd_eco1,timed_endpoints,57844
walvis_dpd_eco1,wire_length_um,701086
walvis_dpd_fast,bench_gram_cycles,10371
walvis_dpd_fast,bench_iteration_cycles,33272
walvis_dpd_fast,cell_area_um2,12034.5
walvis_dpd_fast,core_area_um2,37780.9
walvis_dpd_fast,die_area_um2,39920
walvis_dpd_fast,excepted_endpoints,908
walvis_dpd_fast,exceptions,6
walvis_dpd_fast,hold_slack_ns,0.012569
walvis_dpd_fast,max_delays_ns,1
walvis_dpd_fast,period_ns,0.909
walvis_dpd_fast,power_mw,68.9308
walvis_dpd_fast,setup_slack_ns,0.009145
walvis_dpd_fast,synth_cells,67734
walvis_dpd_fast,timed_endpoints,57852
walvis_dpd_fast,wire_length_um,689881
