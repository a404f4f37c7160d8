# Zizania-DPP top, 150 MHz grade laid out for power

# The grade's constraints stand as they are; the new clock gates are timed by their own gating checks
source constraints/dpp_top_150.sdc
