# Zizania-DPP top, 150 MHz grade laid out for power (revision 1.3): limits from the specification

kind = "block"
kit = "ihp-sg13g2"

# planned size of the top's own logic is 11,000 cells; the bar is twice that
cells = 22000

[limits]
# 3% static drop per rail, shared out as 1.5% in the tile and 1.5% at the top
ir_drop_pct = 1.5

[routing]
# TopMetal2 belongs to the chip
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
# longest bound on a crossing between clk_adc and apb_pclk or from an asynchronous reset
max_delay_ns = 6.5

# compute clock, 150 MHz
[[timing.clock]]
name = ["clk_adc"]
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.21]

# APB clock, 50 MHz, asynchronous to clk_adc
[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.21]

# scan shift, 25 MHz on every clock port
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

# clock and reset ports
[[timing.port]]
name = ["clk_adc", "rst_adc_n", "apb_pclk", "apb_presetn"]
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

# ADC samples and frame marker; the front-end abuts the north edge
[[timing.port]]
name = ["adc_*"]
modes = ["func", "shift"]
input_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"

# readout link to the chip's serializer
[[timing.port]]
name = ["rdo_*"]
modes = ["func", "shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 20

# APB slave
[[timing.port]]
name = ["apb_*"]
modes = ["func", "shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 10

# scan ports, a quarter of the period for the tester
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 10

# sustained workload: every pixel counts one event every eight cycles
[[goal]]
figure = "bench_events_per_pixel_kcycle"
min = 125

# outline of release 1.1, which the grade keeps so that the chip can place either grade: bounding box of the
# L-shaped die, 3,046.08 x 1,152.90 um, with the notch from (785.28, 997.92) to (3,046.08, 1,152.90) um
[[goal]]
figure = "die_area_um2"
min = 3511800
max = 3511850

# power on the top bench's workload run, each tile copy counted at its own run's figure
[power]
mode = "func"
workload = "test=workload"

# at most four fifths of release 1.3's block, which took 97.62 mW on this run
[[goal]]
figure = "power_mw"
max = 78.0
