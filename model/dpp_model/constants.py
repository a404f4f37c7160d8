"""Model constants."""

# Group size
ROWS = 4
DEFAULT_PIXELS_PER_ROW = 4
BINS = 8
SLOTS = 8

# Calibration table
WORDS_PER_PIXEL = 16
TILE_WORDS = 6

# Latencies in clk_adc cycles
L_PEAK = 8
L_CNT = 16
FEEDER_LATENCY = 2
L_LANE = FEEDER_LATENCY + L_CNT

# Arithmetic ranges
SAMPLE_BITS = 12
SAMPLE_OFFSET = 1 << (SAMPLE_BITS - 1)
B_BITS = 10
B_ROUNDING = (1 << B_BITS) // 2 - 1
Y_BITS = 22
Y_MIN = -(1 << (Y_BITS - 1))
Y_MAX = (1 << (Y_BITS - 1)) - 1
SHIFT_MAX = 15
AMPLITUDE_MAX = 0xFFFF
COUNTER_MAX = 0xFFFFFFFF

# Peak finder
DEAD_TIME = 8
