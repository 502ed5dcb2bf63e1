name,figure,value
det_panel,bench_allmod_batch_cycles,30973
det_panel,bench_allmod_pass_cycles_per_rb,577
det_panel,bench_batch_cycles,81466
det_panel,bench_pass_cycles_per_rb,577
det_panel,bench_saturated_batch_cycles,60341
det_panel,bench_saturated_pass_cycles_per_rb,577
det_panel,bench_slow_fe_batch_cycles,60006
det_panel,bench_slow_fe_pass_cycles_per_rb,2323
det_panel,bench_stalls_batch_cycles,39741
det_panel,bench_stalls_pass_cycles_per_rb,577
det_panel,cell_area_um2,9407.77
det_panel,core_area_um2,26290.7
det_panel,die_area_um2,26769.3
det_panel,excepted_endpoints,39206
det_panel,exceptions,15
det_panel,hold_slack_ns,0.007149
det_panel,max_delays_ns,11.209
det_panel,period_ns,0.909
det_panel,power_mw,52.5521
det_panel,setup_slack_ns,0.007907
det_panel,synth_cells,45595
det_panel,timed_endpoints,66438
det_panel,wire_length_um,357328
det_panel_eco,bench_allmod_batch_cycles,30973
det_panel_eco,bench_allmod_pass_cycles_per_rb,577
det_panel_eco,bench_batch_cycles,81466
det_panel_eco,bench_pass_cycles_per_rb,577
det_panel_eco,bench_saturated_batch_cycles,60341
det_panel_eco,bench_saturated_pass_cycles_per_rb,577
det_panel_eco,bench_slow_fe_batch_cycles,60006
det_panel_eco,bench_slow_fe_pass_cycles_per_rb,2323
det_panel_eco,bench_stalls_batch_cycles,39741
det_panel_eco,bench_stalls_pass_cycles_per_rb,577
det_panel_eco,cell_area_um2,9420.09
det_panel_eco,core_area_um2,26290.7
det_panel_eco,die_area_um2,26769.3
det_panel_eco,excepted_endpoints,39206
det_panel_eco,exceptions,15
det_panel_eco,hold_slack_ns,0.009065
det_panel_eco,max_delays_ns,11.209
det_panel_eco,period_ns,0.909
det_panel_eco,power_mw,52.698
det_panel_eco,setup_slack_ns,0.011507
det_panel_eco,synth_cells,54593
det_panel_eco,timed_endpoints,66438
det_panel_eco,wire_length_um,357618
maradi_det,bench_allmod_batch_cycles,30973
maradi_det,bench_allmod_pass_cycles_per_rb,577
maradi_det,bench_batch_cycles,81466
maradi_det,bench_pass_cycles_per_rb,577
maradi_det,bench_saturated_batch_cycles,60341
maradi_det,bench_saturated_pass_cycles_per_rb,577
maradi_det,bench_slow_fe_batch_cycles,60006
maradi_det,bench_slow_fe_pass_cycles_per_rb,2323
maradi_det,bench_stalls_batch_cycles,39741
maradi_det,bench_stalls_pass_cycles_per_rb,577
maradi_det,cell_area_um2,25663.2
maradi_det,core_area_um2,274584
maradi_det,die_area_um2,276427
maradi_det,excepted_endpoints,134638
maradi_det,exceptions,20
maradi_det,hold_slack_ns,0.010055
maradi_det,max_delays_ns,10.909
maradi_det,period_ns,0.909
maradi_det,power_mw,491.52
maradi_det,setup_slack_ns,0.01212
maradi_det,synth_cells,144352
maradi_det,timed_endpoints,170536
maradi_det,wire_length_um,863819
maradi_det_eco,bench_allmod_batch_cycles,30973
maradi_det_eco,bench_allmod_pass_cycles_per_rb,577
maradi_det_eco,bench_batch_cycles,81466
maradi_det_eco,bench_pass_cycles_per_rb,577
maradi_det_eco,bench_saturated_batch_cycles,60341
maradi_det_eco,bench_saturated_pass_cycles_per_rb,577
maradi_det_eco,bench_slow_fe_batch_cycles,60006
maradi_det_eco,bench_slow_fe_pass_cycles_per_rb,2323
maradi_det_eco,bench_stalls_batch_cycles,39741
maradi_det_eco,bench_stalls_pass_cycles_per_rb,577
maradi_det_eco,cell_area_um2,26041
maradi_det_eco,core_area_um2,274584
maradi_det_eco,die_area_um2,276427
maradi_det_eco,excepted_endpoints,134638
maradi_det_eco,exceptions,20
maradi_det_eco,hold_slack_ns,0.007678
maradi_det_eco,max_delays_ns,10.909
maradi_det_eco,period_ns,0.909
maradi_det_eco,power_mw,493.673
maradi_det_eco,setup_slack_ns,0.014748
maradi_det_eco,synth_cells,165218
maradi_det_eco,timed_endpoints,170536
maradi_det_eco,wire_length_um,876854
