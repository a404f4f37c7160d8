# Zizania-DPP tile, 150 MHz grade, functional mode

set scan_state 0
source constraints/dpp_tile_150.sdc
