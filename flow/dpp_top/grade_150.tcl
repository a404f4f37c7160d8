# Top settings of the 150 MHz grade

# Outline of release 1.1's top, 3,046.08 x 1,152.90 um, with the control band's 41 rows
set outline_rows {56 41}

# Reset assertion into the tiles, bounded as in the constraints
set block_bounds {rst_adc_n u_tile*/rst_adc_n dpp_tile 6.5}

# Offer Metal3 and Metal5 more of their capacity. Over tile 0's feeders, where the calibration table's and the
# frame numbers' buses cross the feeders' eastward, a TopMetal1 strap pair's via stacks take horizontal tracks
# in every row, and 4 gcell edges of that column overflowed by a track (runs top150-r1 to r3).
set layer_adjustments {Metal2 0.0 Metal3 0.10 Metal4 0.0 Metal5 0.05 TopMetal1 0.0}

# Balance the tiles' clock pins against the registers facing all four tiles. Against each tile's own, the top's
# tree put tile 1's port registers 0.24 ns behind tile 2's at the slow corner (run top150-r4), over the 0.15 ns
# that the specification allows between tiles.
set latency_reference shared

# Build the scan enable's buffer tree again behind the clock tree. Its tree from detailed placement kept about
# 450 small buffers where timing met from the start of repair, so that repair took none of them out (run
# top150-s1, 234,183 um2 routed, over the 234,018 um2 that 53% allows).
set rebuffer_nets {scan_en}
