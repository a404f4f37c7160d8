# Tile settings of the 150 MHz grade laid out for power

source flow/dpp_tile/grade_150.tcl

# Keep none of the repair that timing-driven placement makes on its early, long wires. In release 1.3 that kept
# 11,801 um2 of buffers, 3.7% of the routed tile, most of them where the cells later came together.
set place_options {-keep_resize_below_overflow 0}

# Drive the leaves with cells sized to eight registers, and put each clock gate among its registers
set cts_options {-sink_clustering_buffer {sg13g2_buf_2 sg13g2_buf_4}}
set cts_gates_at_sinks {sg13g2_slgcp_1}
