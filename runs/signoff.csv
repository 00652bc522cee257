name,figure,value
corr_band,bench_block_busy_cycles,6528
corr_band,bench_switch_cycles,8
corr_band,cell_area_um2,4310.56
corr_band,core_area_um2,14966.3
corr_band,die_area_um2,15500.3
corr_band,excepted_endpoints,492
corr_band,exceptions,10
corr_band,hold_slack_ns,0.004945
corr_band,max_delays_ns,1.5
corr_band,period_ns,1
corr_band,power_mw,16.3511
corr_band,setup_slack_ns,0.039524
corr_band,synth_cells,23466
corr_band,timed_endpoints,25268
corr_band,wire_length_um,220878
corr_band-eco,bench_block_busy_cycles,6528
corr_band-eco,bench_switch_cycles,8
corr_band-eco,cell_area_um2,4342.32
corr_band-eco,core_area_um2,14966.3
corr_band-eco,die_area_um2,15500.3
corr_band-eco,excepted_endpoints,492
corr_band-eco,exceptions,10
corr_band-eco,hold_slack_ns,0.003429
corr_band-eco,max_delays_ns,1.5
corr_band-eco,period_ns,1
corr_band-eco,power_mw,16.6592
corr_band-eco,setup_slack_ns,0.020176
corr_band-eco,synth_cells,23466
corr_band-eco,timed_endpoints,25268
corr_band-eco,wire_length_um,225857
naryn_corr,bench_block_busy_cycles,6528
naryn_corr,bench_switch_cycles,8
naryn_corr,cell_area_um2,6553.8
naryn_corr,core_area_um2,115115
naryn_corr,die_area_um2,117122
naryn_corr,excepted_endpoints,40
naryn_corr,exceptions,6
naryn_corr,hold_slack_ns,0.004638
naryn_corr,max_delays_ns,1
naryn_corr,period_ns,1
naryn_corr,power_mw,78.6338
naryn_corr,setup_slack_ns,0.11284
naryn_corr,synth_cells,29505
naryn_corr,timed_endpoints,46728
naryn_corr,wire_length_um,669287
naryn_corr-eco,bench_block_busy_cycles,6528
naryn_corr-eco,bench_switch_cycles,8
naryn_corr-eco,cell_area_um2,6530.89
naryn_corr-eco,core_area_um2,115115
naryn_corr-eco,die_area_um2,117122
naryn_corr-eco,excepted_endpoints,40
naryn_corr-eco,exceptions,6
naryn_corr-eco,hold_slack_ns,0.005459
naryn_corr-eco,max_delays_ns,1
naryn_corr-eco,period_ns,1
naryn_corr-eco,power_mw,79.8732
naryn_corr-eco,setup_slack_ns,0.044281
naryn_corr-eco,synth_cells,29505
naryn_corr-eco,timed_endpoints,46728
naryn_corr-eco,wire_length_um,671728
