# Tile settings of the 150 MHz grade laid out for power

source flow/dpp_tile/grade_150.tcl

# Drive the leaves with cells sized to eight registers, and put each clock gate among its registers
set cts_options {-sink_clustering_buffer {sg13g2_buf_2 sg13g2_buf_4}}
set cts_gates_at_sinks {sg13g2_slgcp_1}

# Look for each spare group's window up to 80 um from its grid point, where a pixel's loop box covers the point
# and every window within 60 um (pixel 0's box from 42.9 to 169.0 um by 66.4 to 193.7 um in trial lp0)
set search_radius 80.0
