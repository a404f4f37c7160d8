# Zizania-DPP tile, 150 MHz grade laid out for power, functional mode for its timing views

set scan_state 0
set timing_view 1
source constraints/dpp_tile_150_lp.sdc
