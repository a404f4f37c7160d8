# Top clock tree settings

set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_max_skew 0.05
set cts_ndr half

# SRAM clock pins on an early branch, ahead of the registers around them, which adds that lead to the read
# data's capture and covers most of the SRAMs' input hold
set early_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set early_pins {A_CLK B_CLK}
set early_lead {0.8 1.0}
set early_buffer sg13g2_buf_8
set early_tap_buffers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}
set early_pin_cells {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}

# Aim low in the range, since the routed wires have moved the lead up by as much as 0.18 ns
set early_aim 0.85

# Tile clock pins: a cell in front of each pin delays it until the tile's port registers, which sit the latency
# that the tile's views give behind the pin, are clocked with the top's registers that face them
set latency_masters {dpp_tile}
set latency_pin clk_adc
set latency_cells {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}

# Settings of a speed grade other than 140 MHz
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    source flow/dpp_top/grade_$::env(GRADE).tcl
}
