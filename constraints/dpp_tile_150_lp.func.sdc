# Zizania-DPP tile, 150 MHz grade laid out for power, functional mode

set scan_state 0
source constraints/dpp_tile_150_lp.sdc
