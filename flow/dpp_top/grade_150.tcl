# Top settings of the 150 MHz grade

# Outline of release 1.1's top, 3,046.08 x 1,152.90 um, with the control band's 41 rows
set outline_rows {56 41}

# Reset assertion into the tiles, bounded as in the constraints
set block_bounds {rst_adc_n u_tile*/rst_adc_n dpp_tile 6.5}
