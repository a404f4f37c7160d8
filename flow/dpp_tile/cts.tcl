# Tile clock tree settings

set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_max_skew 0.10
set cts_ndr half

# No early branch
set early_masters {}
set early_pins {}
set early_lead {0.0 0.0}
set early_aim 0.0
set early_buffer sg13g2_buf_8
set early_tap_buffers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}
set early_pin_cells {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}

# No hardened block inside
set latency_masters {}
set latency_pin {}
set latency_cells {}

# Settings of a speed grade other than 140 MHz
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    source flow/dpp_tile/grade_$::env(GRADE).tcl
}
