# Zizania-DPP top, 150 MHz grade

# Bound crossings and reset assertion to one clk_adc period less margin, as at 140 MHz
set clk_adc_period 6.666
set crossing_bound 6.5
source constraints/dpp_top.sdc
