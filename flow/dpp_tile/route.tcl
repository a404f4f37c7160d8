# Tile repair and routing settings

# Repair margins
set setup_margin 0.05
set hold_margin 0.10
set route_hold_margin 0.05

# The top ties tile 0's west and tile 3's east exchange inputs to "no event", and with those constants the
# router's timer reads some arcs of the cluster summer up to 0.5 ns slower, so the tile is repaired in both
# states as well
set tied_inputs {{nw_valid* nw_amp*} {ne_valid* ne_amp*}}
set block_bounds {}

# Global route: Metal2 and Metal3 carry most of the short wires, and less of their capacity is offered
set layer_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set clock_layers {Metal3 Metal5}

# Antennas
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set protected_masters {}

# Detailed route
set route_seed 1

# Fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Settings of a speed grade other than 140 MHz
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    source flow/dpp_tile/grade_$::env(GRADE).tcl
}
