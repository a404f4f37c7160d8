# Zizania-DPP tile, functional mode

set clk_adc_period 7.142
set scan_state 0
source constraints/dpp_tile.sdc
