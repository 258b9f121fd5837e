name,figure,value
wabash_corr,bench_pass_cycles,16368
wabash_corr,bench_reload_cycles,115
wabash_corr,bench_reload_cycles_block,19
wabash_corr,cell_area_um2,1.0901e+06
wabash_corr,core_area_um2,4.05495e+06
wabash_corr,die_area_um2,7.51308e+06
wabash_corr,excepted_endpoints,21674
wabash_corr,exceptions,26
wabash_corr,hold_slack_ns,0.064602
wabash_corr,max_delays_ns,135.956
wabash_corr,period_ns,9.433
wabash_corr,power_mw,32.9139
wabash_corr,setup_slack_ns,0.547526
wabash_corr,synth_cells,52325
wabash_corr,timed_endpoints,57684
wabash_corr,wire_length_um,3.78347e+06
