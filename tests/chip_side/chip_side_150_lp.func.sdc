# Chip side, 150 MHz grade laid out for power, functional mode

source tests/chip_side/chip_side_150.func.sdc
