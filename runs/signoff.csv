name,figure,value
walvis_dpd,bench_gram_cycles,10371
walvis_dpd,bench_iteration_cycles,33272
walvis_dpd,cell_area_um2,12109.3
walvis_dpd,core_area_um2,37780.9
walvis_dpd,die_area_um2,39920
walvis_dpd,excepted_endpoints,892
walvis_dpd,exceptions,6
walvis_dpd,hold_slack_ns,0.007954
walvis_dpd,max_delays_ns,1
walvis_dpd,period_ns,1
walvis_dpd,power_mw,65.4173
walvis_dpd,setup_slack_ns,0.022465
walvis_dpd,synth_cells,68849
walvis_dpd,timed_endpoints,57796
walvis_dpd,wire_length_um,697566
walvis_dpd_eco1,bench_gram_cycles,10371
walvis_dpd_eco1,bench_iteration_cycles,33272
walvis_dpd_eco1,cell_area_um2,12124.7
walvis_dpd_eco1,core_area_um2,37780.9
walvis_dpd_eco1,die_area_um2,39920
walvis_dpd_eco1,excepted_endpoints,892
walvis_dpd_eco1,exceptions,6
walvis_dpd_eco1,hold_slack_ns,0.007937
walvis_dpd_eco1,max_delays_ns,1
walvis_dpd_eco1,period_ns,1
walvis_dpd_eco1,power_mw,65.4439
walvis_dpd_eco1,setup_slack_ns,0.007094
walvis_dpd_eco1,synth_cells,69363
walvis_dpd_eco1,timed_endpoints,57844
walvis_dpd_eco1,wire_length_um,703287
walvis_dpd_fast,bench_gram_cycles,10371
walvis_dpd_fast,bench_iteration_cycles,33272
walvis_dpd_fast,cell_area_um2,12035
walvis_dpd_fast,core_area_um2,37780.9
walvis_dpd_fast,die_area_um2,39920
walvis_dpd_fast,excepted_endpoints,908
walvis_dpd_fast,exceptions,6
walvis_dpd_fast,hold_slack_ns,0.012581
walvis_dpd_fast,max_delays_ns,1
walvis_dpd_fast,period_ns,0.909
walvis_dpd_fast,power_mw,68.9326
walvis_dpd_fast,setup_slack_ns,0.010674
walvis_dpd_fast,synth_cells,67959
walvis_dpd_fast,timed_endpoints,57852
walvis_dpd_fast,wire_length_um,691053
