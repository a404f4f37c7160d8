# Tile settings of the 150 MHz grade laid out for power

source flow/dpp_tile/grade_150.tcl

# Drive the leaves with cells sized to eight registers, and put each clock gate among its registers
set cts_options {-sink_clustering_buffer {sg13g2_buf_2 sg13g2_buf_4}}
set cts_gates_at_sinks {sg13g2_slgcp_1}

# Look for each spare group's window up to 80 um from its grid point, where a pixel's loop box covers the point
# and every window within 60 um (pixel 0's box from 42.9 to 169.0 um by 66.4 to 193.7 um in trial lp0)
set search_radius 80.0

# Time the tile with its west inputs tied and with its east inputs tied, as the top ties those of tiles 0 and 3, each
# as a mode of its own, with the scan enable and scan mode at 0 as in the func mode. The registers of the tied
# side's window then load 0 in every cycle after reset, which make tied-registers proves, so the modes hold them at
# 0 as flat timing does. Left free, they load a constant, and the timer takes the row-sum gates behind them as
# switching together: held at the ports alone, the states read -0.47 and -0.50 ns at repair (trial lp-a).
set tied_modes {west east}
set tied_modes_hold {scan_en scan_mode}
set tied_registers {{above_* u_cluster.history\[0\]*} {below_* u_cluster.history\[2\]*}}

# Give setup slack beyond 0.1 ns back as smaller cells after repair, in two passes, since the first pass's smaller
# cells leave room for more. A margin of 0.2 ns left 316,606 um2, 0.1 ns left 316,123 um2, and a second pass
# 315,758 um2 at the same slack (trials lp-m2, lp-m1 and lp-m1p2).
set recover_margin 0.1
set recover_passes 2

# Place with the second draw. Three draws of revision 1.3's netlist routed in 315,519, 315,335 and 317,291 um2
# (trials lp-g1 to lp-g3), since the leaves of the clock tree and the repair's buffers move by about 1,000 um2
# between draws, and the second came furthest inside the window.
if {![info exists ::env(TRIAL_PLACE_SEED)]} {
    set place_seed 2
}
