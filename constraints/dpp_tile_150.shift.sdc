# Zizania-DPP tile, 150 MHz grade, scan shift mode

set input_budget 3.16
set output_budget 3.66
set clk_adc_period 40.0
set scan_state 1
source constraints/dpp_tile.sdc
