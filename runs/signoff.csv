name,figure,value
wabash_corr,bench_pass_cycles,16368
wabash_corr,bench_reload_cycles,115
wabash_corr,bench_reload_cycles_block,19
wabash_corr,cell_area_um2,1.09155e+06
wabash_corr,core_area_um2,4.05495e+06
wabash_corr,die_area_um2,7.51308e+06
wabash_corr,excepted_endpoints,22722
wabash_corr,exceptions,26
wabash_corr,hold_slack_ns,0.108346
wabash_corr,max_delays_ns,135.956
wabash_corr,period_ns,9.433
wabash_corr,power_mw,37.0469
wabash_corr,setup_slack_ns,0.553229
wabash_corr,synth_cells,52158
wabash_corr,timed_endpoints,57101
wabash_corr,wire_length_um,3.76601e+06
wabash_corr48,bench_pass_cycles,16368
wabash_corr48,bench_reload_cycles,115
wabash_corr48,bench_reload_cycles_block,23
wabash_corr48,cell_area_um2,1.2382e+06
wabash_corr48,core_area_um2,4.36965e+06
wabash_corr48,die_area_um2,7.93549e+06
wabash_corr48,excepted_endpoints,25614
wabash_corr48,exceptions,26
wabash_corr48,hold_slack_ns,0.041256
wabash_corr48,max_delays_ns,135.956
wabash_corr48,period_ns,9.433
wabash_corr48,power_mw,14.681
wabash_corr48,setup_slack_ns,0.3716
wabash_corr48,synth_cells,50361
wabash_corr48,timed_endpoints,67509
wabash_corr48,wire_length_um,4.11776e+06
wabash_corr_eco,bench_pass_cycles,16368
wabash_corr_eco,bench_reload_cycles,115
wabash_corr_eco,bench_reload_cycles_block,19
wabash_corr_eco,cell_area_um2,1.09829e+06
wabash_corr_eco,core_area_um2,4.05495e+06
wabash_corr_eco,die_area_um2,7.51308e+06
wabash_corr_eco,excepted_endpoints,22810
wabash_corr_eco,exceptions,26
wabash_corr_eco,hold_slack_ns,0.064629
wabash_corr_eco,max_delays_ns,135.956
wabash_corr_eco,period_ns,9.433
wabash_corr_eco,power_mw,37.3649
wabash_corr_eco,setup_slack_ns,0.556508
wabash_corr_eco,synth_cells,52839
wabash_corr_eco,timed_endpoints,57337
wabash_corr_eco,wire_length_um,3.86856e+06
