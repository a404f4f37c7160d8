# Zizania-DPP top, 150 MHz grade laid out for power, scan shift mode

source constraints/dpp_top_150.shift.sdc
