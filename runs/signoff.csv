name,figure,value
dpp_tile,cell_area_um2,309087
dpp_tile,core_area_um2,535734
dpp_tile,die_area_um2,548370
dpp_tile,excepted_endpoints,0
dpp_tile,exceptions,1
dpp_tile,hold_slack_ns,0.074833
dpp_tile,period_ns,7.142
dpp_tile,power_mw,18.3311
dpp_tile,setup_slack_ns,0.70152
dpp_tile,synth_cells,12545
dpp_tile,timed_endpoints,18090
dpp_tile,wire_length_um,677736
dpp_tile_150,cell_area_um2,314584
dpp_tile_150,core_area_um2,535734
dpp_tile_150,die_area_um2,548370
dpp_tile_150,excepted_endpoints,0
dpp_tile_150,exceptions,1
dpp_tile_150,hold_slack_ns,0.069091
dpp_tile_150,period_ns,6.666
dpp_tile_150,power_mw,19.9897
dpp_tile_150,setup_slack_ns,0.60936
dpp_tile_150,synth_cells,12695
dpp_tile_150,timed_endpoints,18090
dpp_tile_150,wire_length_um,684331
dpp_tile_150_lp,cell_area_um2,315335
dpp_tile_150_lp,core_area_um2,535734
dpp_tile_150_lp,die_area_um2,548370
dpp_tile_150_lp,excepted_endpoints,0
dpp_tile_150_lp,exceptions,1
dpp_tile_150_lp,hold_slack_ns,0.073654
dpp_tile_150_lp,period_ns,6.666
dpp_tile_150_lp,power_mw,12.2581
dpp_tile_150_lp,setup_slack_ns,0.212729
dpp_tile_150_lp,synth_cells,12891
dpp_tile_150_lp,timed_endpoints,18194
dpp_tile_150_lp,wire_length_um,714824
dpp_top,bench_events_per_pixel_kcycle,125
dpp_top,cell_area_um2,231552
dpp_top,core_area_um2,3.41996e+06
dpp_top,die_area_um2,3.51183e+06
dpp_top,excepted_endpoints,2250
dpp_top,exceptions,7
dpp_top,hold_slack_ns,0.078585
dpp_top,max_delays_ns,7
dpp_top,period_ns,7.142
dpp_top,power_mw,90.124
dpp_top,setup_slack_ns,1.15038
dpp_top,synth_cells,5558
dpp_top,timed_endpoints,14255
dpp_top,wire_length_um,910058
dpp_top_150,bench_events_per_pixel_kcycle,125
dpp_top_150,cell_area_um2,231913
dpp_top_150,core_area_um2,3.41996e+06
dpp_top_150,die_area_um2,3.51183e+06
dpp_top_150,excepted_endpoints,2282
dpp_top_150,exceptions,7
dpp_top_150,hold_slack_ns,0.087029
dpp_top_150,max_delays_ns,6.5
dpp_top_150,period_ns,6.666
dpp_top_150,power_mw,97.6187
dpp_top_150,setup_slack_ns,0.902006
dpp_top_150,synth_cells,5613
dpp_top_150,timed_endpoints,14353
dpp_top_150,wire_length_um,913366
dpp_top_150_eco2,bench_events_per_pixel_kcycle,125
dpp_top_150_eco2,cell_area_um2,231913
dpp_top_150_eco2,core_area_um2,3.41996e+06
dpp_top_150_eco2,die_area_um2,3.51183e+06
dpp_top_150_eco2,excepted_endpoints,2284
dpp_top_150_eco2,exceptions,7
dpp_top_150_eco2,hold_slack_ns,0.087029
dpp_top_150_eco2,max_delays_ns,6.5
dpp_top_150_eco2,period_ns,6.666
dpp_top_150_eco2,power_mw,97.6223
dpp_top_150_eco2,setup_slack_ns,0.562797
dpp_top_150_eco2,synth_cells,5626
dpp_top_150_eco2,timed_endpoints,14359
dpp_top_150_eco2,wire_length_um,917219
dpp_top_150_lp,bench_events_per_pixel_kcycle,125
dpp_top_150_lp,cell_area_um2,233584
dpp_top_150_lp,core_area_um2,3.41996e+06
dpp_top_150_lp,die_area_um2,3.51183e+06
dpp_top_150_lp,excepted_endpoints,2134
dpp_top_150_lp,exceptions,7
dpp_top_150_lp,hold_slack_ns,0.099922
dpp_top_150_lp,max_delays_ns,6.5
dpp_top_150_lp,period_ns,6.666
dpp_top_150_lp,power_mw,66.3432
dpp_top_150_lp,setup_slack_ns,0.420204
dpp_top_150_lp,synth_cells,5631
dpp_top_150_lp,timed_endpoints,14306
dpp_top_150_lp,wire_length_um,898363
dpp_top_eco1,bench_events_per_pixel_kcycle,125
dpp_top_eco1,cell_area_um2,233602
dpp_top_eco1,core_area_um2,3.41996e+06
dpp_top_eco1,die_area_um2,3.51183e+06
dpp_top_eco1,excepted_endpoints,2282
dpp_top_eco1,exceptions,7
dpp_top_eco1,hold_slack_ns,0.079582
dpp_top_eco1,max_delays_ns,7
dpp_top_eco1,period_ns,7.142
dpp_top_eco1,power_mw,90.1371
dpp_top_eco1,setup_slack_ns,0.891947
dpp_top_eco1,synth_cells,5591
dpp_top_eco1,timed_endpoints,14353
dpp_top_eco1,wire_length_um,939443
