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
