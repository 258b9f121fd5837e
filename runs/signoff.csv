name,figure,value
wabash_corr,bench_pass_cycles,16368
wabash_corr,bench_reload_cycles,115
wabash_corr,bench_reload_cycles_block,19
wabash_corr,cell_area_um2,1.08438e+06
wabash_corr,core_area_um2,4.05785e+06
wabash_corr,die_area_um2,7.51308e+06
wabash_corr,excepted_endpoints,22692
wabash_corr,exceptions,26
wabash_corr,hold_slack_ns,0.065348
wabash_corr,max_delays_ns,135.956
wabash_corr,period_ns,9.433
wabash_corr,power_mw,36.5118
wabash_corr,setup_slack_ns,0.523986
wabash_corr,synth_cells,52479
wabash_corr,timed_endpoints,57165
wabash_corr,wire_length_um,3.79144e+06
wabash_corr48,bench_pass_cycles,16368
wabash_corr48,bench_reload_cycles,115
wabash_corr48,bench_reload_cycles_block,23
wabash_corr48,cell_area_um2,1.22814e+06
wabash_corr48,core_area_um2,4.36965e+06
wabash_corr48,die_area_um2,7.93549e+06
wabash_corr48,excepted_endpoints,25592
wabash_corr48,exceptions,26
wabash_corr48,hold_slack_ns,0.072735
wabash_corr48,max_delays_ns,135.956
wabash_corr48,period_ns,9.433
wabash_corr48,power_mw,15.006
wabash_corr48,setup_slack_ns,0.262929
wabash_corr48,synth_cells,50239
wabash_corr48,timed_endpoints,67571
wabash_corr48,wire_length_um,3.93947e+06
wabash_corr_eco,bench_pass_cycles,16368
wabash_corr_eco,bench_reload_cycles,115
wabash_corr_eco,bench_reload_cycles_block,19
wabash_corr_eco,cell_area_um2,1.09068e+06
wabash_corr_eco,core_area_um2,4.05785e+06
wabash_corr_eco,die_area_um2,7.51308e+06
wabash_corr_eco,excepted_endpoints,22780
wabash_corr_eco,exceptions,26
wabash_corr_eco,hold_slack_ns,0.06509
wabash_corr_eco,max_delays_ns,135.956
wabash_corr_eco,period_ns,9.433
wabash_corr_eco,power_mw,36.8355
wabash_corr_eco,setup_slack_ns,0.527582
wabash_corr_eco,synth_cells,52922
wabash_corr_eco,timed_endpoints,57401
wabash_corr_eco,wire_length_um,3.89105e+06
