# Kit facts used by every level

set site CoreSite
set site_width 0.48
set row_height 3.78
set supply_nets {VDD VSS}

# Tracks on the cells' grid: x offset, x pitch, y offset, y pitch
set tracks {
    Metal1    {0.0 0.48 0.0 0.42}
    Metal2    {0.0 0.48 0.0 0.42}
    Metal3    {0.0 0.48 0.0 0.42}
    Metal4    {0.0 0.48 0.0 0.42}
    Metal5    {0.0 0.48 0.0 0.42}
    TopMetal1 {1.46 2.28 1.46 2.28}
}

# Scan twin of each flop that synthesis maps to
set scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
