# Zizania-DPP top, 150 MHz grade laid out for power, functional mode

set apb_pclk_period 20.0
set scan_state 0
source constraints/dpp_top_150_lp.sdc
