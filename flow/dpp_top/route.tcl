# Top repair and routing settings

# Repair margins; hold into the SRAMs needs the larger margin
set setup_margin 0.05
set hold_margin 0.10
set route_hold_margin 0.08
set tied_inputs {}

# In shift, scan_mode takes the reset pin straight to every register, tiles included, within the one-period bound
# of the constraints; the tile's own reset tree takes its share of that at the tile's clock latency
set block_bounds {rst_adc_n u_tile*/rst_adc_n dpp_tile 7.0}

# Global route: the channels between tiles and the strip west of tile 0 carry every vertical wire of the
# upper top, so the vertical layers keep their whole capacity
set layer_adjustments {Metal2 0.0 Metal3 0.20 Metal4 0.0 Metal5 0.10 TopMetal1 0.0}
set clock_layers {Metal3 TopMetal1}

# Antennas, and a diode beside every pin of a tile, whose gates the top's checks can't see
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set protected_masters {dpp_tile}

# Detailed route
set route_seed 1

# Fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Settings of a speed grade other than 140 MHz
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    source flow/dpp_top/grade_$::env(GRADE).tcl
}
