# Zizania-DPP tile, 150 MHz grade laid out for power (revision 1.3): limits from the specification

kind = "block"
kit = "ihp-sg13g2"

# planned size of one tile is 16,000 cells; the bar is twice that
cells = 32000

[limits]
# 3% static drop per rail, shared out as 1.5% in the tile and 1.5% at the top
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "Metal5"

# compute clock, 150 MHz
[[timing.clock]]
name = ["clk_adc"]
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.21]

# scan shift, 25 MHz on every clock port
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

# outline of release 1.1's tile, which the grade keeps: 740.16 x 740.88 um
[[goal]]
figure = "die_area_um2"
min = 548360
max = 548400

# power on the tile bench's random run, the workload of the grade's earlier releases
[power]
mode = "func"
workload = "test=random"

# at most three quarters of release 1.3's tile, which took 19.99 mW on this run
[[goal]]
figure = "power_mw"
max = 15.0
