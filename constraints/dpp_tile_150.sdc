# Zizania-DPP tile, 150 MHz grade

# Take the lost 0.476 ns half from each side of an exchange between two tiles
set clk_adc_period 6.666
set input_budget 3.16
set output_budget 3.66
source constraints/dpp_tile.sdc
