# Top settings of the 150 MHz grade

# Outline of release 1.1's top, 3,046.08 x 1,152.90 um, with the control band's 41 rows
set outline_rows {56 41}

# Reset assertion into the tiles, bounded as in the constraints
set block_bounds {rst_adc_n u_tile*/rst_adc_n dpp_tile 6.5}

# Offer Metal3 a little more of its capacity: a column of gcells over tile 0's feeders, where the calibration
# table's and 1.1's frame-number buses cross the feeders' eastward, overflowed by a track on 4 edges (runs
# top150-r1 and top150-r2, the second with a routability-driven placement)
set layer_adjustments {Metal2 0.0 Metal3 0.10 Metal4 0.0 Metal5 0.05 TopMetal1 0.0}

# Balance the tiles' clock pins against the registers facing all four tiles. Against each tile's own, the top's
# tree put tile 1's port registers 0.24 ns behind tile 2's at the slow corner (run top150-r4), over the 0.15 ns
# that the specification allows between tiles.
set latency_reference shared
