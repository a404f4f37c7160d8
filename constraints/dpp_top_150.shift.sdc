# Zizania-DPP top, 150 MHz grade, scan shift mode

set crossing_bound 6.5
set clk_adc_period 40.0
set apb_pclk_period 40.0
set scan_state 1
source constraints/dpp_top.sdc
