# Chip side, scan shift mode

set clk_adc_period 40.0
set apb_pclk_period 40.0
set scan_state 1
source tests/chip_side/chip_side.sdc
