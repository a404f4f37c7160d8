# Chip side, 150 MHz grade, functional mode

set clk_adc_period 6.666
set apb_pclk_period 20.0
set scan_state 0
source tests/chip_side/chip_side.sdc
