# Zizania-DPP tile, 150 MHz grade laid out for power, scan shift mode

source constraints/dpp_tile_150.shift.sdc
