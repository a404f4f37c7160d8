# Zizania-DPP tile, 150 MHz grade, functional mode for its timing views

set scan_state 0
set timing_view 1
source constraints/dpp_tile_150.sdc
