# Zizania-DPP tile, functional mode for its timing views

set clk_adc_period 7.142
set scan_state 0
set timing_view 1
source constraints/dpp_tile.sdc
