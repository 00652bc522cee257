name,figure,value
corr_band,bench_block_busy_cycles,6528
corr_band,bench_switch_cycles,8
corr_band,cell_area_um2,4316.57
corr_band,core_area_um2,14973.3
corr_band,die_area_um2,15507.4
corr_band,excepted_endpoints,508
corr_band,exceptions,10
corr_band,hold_slack_ns,0.005183
corr_band,max_delays_ns,1.5
corr_band,period_ns,1
corr_band,power_mw,16.5034
corr_band,setup_slack_ns,0.042997
corr_band,synth_cells,23565
corr_band,timed_endpoints,25274
corr_band,wire_length_um,220306
naryn_corr,bench_block_busy_cycles,6528
naryn_corr,bench_switch_cycles,8
naryn_corr,cell_area_um2,6584.77
naryn_corr,core_area_um2,115115
naryn_corr,die_area_um2,117122
naryn_corr,excepted_endpoints,40
naryn_corr,exceptions,6
naryn_corr,hold_slack_ns,0.00372
naryn_corr,max_delays_ns,1
naryn_corr,period_ns,1
naryn_corr,power_mw,79.4658
naryn_corr,setup_slack_ns,0.055248
naryn_corr,synth_cells,29701
naryn_corr,timed_endpoints,46740
naryn_corr,wire_length_um,667575
