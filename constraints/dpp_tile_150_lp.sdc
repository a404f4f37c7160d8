# Zizania-DPP tile, 150 MHz grade laid out for power

# The grade's constraints stand as they are; the new clock gates are timed by their own gating checks
source constraints/dpp_tile_150.sdc
