name,figure,value
sdu_part,bench_dropped_stubs,0
sdu_part,bench_idle_from_ns,10873
sdu_part,bench_idle_to_ns,14622.6
sdu_part,bench_load_from_ns,11755.6
sdu_part,bench_load_to_ns,16732.4
sdu_part,bench_stubs_per_crossing,20
sdu_part,cell_area_um2,3386.5
sdu_part,core_area_um2,9361.76
sdu_part,die_area_um2,9810.59
sdu_part,excepted_endpoints,201
sdu_part,exceptions,8
sdu_part,hold_slack_ns,0.002172
sdu_part,max_delays_ns,2.727
sdu_part,period_ns,0.909
sdu_part,power_mw,45.7726
sdu_part,setup_slack_ns,-0.03171
sdu_part,synth_cells,20810
sdu_part,timed_endpoints,15124
sdu_part,wire_length_um,173128
sdu_top,bench_dropped_stubs,0
sdu_top,bench_idle_from_ns,10873
sdu_top,bench_idle_to_ns,14622.6
sdu_top,bench_load_from_ns,11755.6
sdu_top,bench_load_to_ns,16732.4
sdu_top,bench_stubs_per_crossing,20
sdu_top,cell_area_um2,2196.64
sdu_top,core_area_um2,97044.8
sdu_top,die_area_um2,97219.6
sdu_top,excepted_endpoints,566
sdu_top,exceptions,17
sdu_top,hold_slack_ns,0.00766
sdu_top,max_delays_ns,14.034
sdu_top,period_ns,0.909
sdu_top,power_mw,371.813
sdu_top,setup_slack_ns,0.104943
sdu_top,synth_cells,10709
sdu_top,timed_endpoints,13824
sdu_top,wire_length_um,237475
