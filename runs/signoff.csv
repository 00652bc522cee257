name,figure,value
corr_band,bench_block_busy_cycles,6528
corr_band,bench_switch_cycles,8
corr_band,cell_area_um2,4310.74
corr_band,core_area_um2,14966.3
corr_band,die_area_um2,15500.3
corr_band,excepted_endpoints,492
corr_band,exceptions,10
corr_band,hold_slack_ns,0.005191
corr_band,max_delays_ns,1.5
corr_band,period_ns,1
corr_band,power_mw,24.3983
corr_band,setup_slack_ns,0.031135
corr_band,synth_cells,23467
corr_band,timed_endpoints,25256
corr_band,wire_length_um,223048
naryn_corr,bench_block_busy_cycles,6528
naryn_corr,bench_switch_cycles,8
naryn_corr,cell_area_um2,6564.22
naryn_corr,core_area_um2,115115
naryn_corr,die_area_um2,117122
naryn_corr,excepted_endpoints,40
naryn_corr,exceptions,6
naryn_corr,hold_slack_ns,0.004259
naryn_corr,max_delays_ns,1
naryn_corr,period_ns,1
naryn_corr,power_mw,132.515
naryn_corr,setup_slack_ns,0.068409
naryn_corr,synth_cells,29431
naryn_corr,timed_endpoints,46712
naryn_corr,wire_length_um,674780
