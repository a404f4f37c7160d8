# Tile settings of the 150 MHz grade

# Outline of release 1.1's tile, 740.16 x 740.88 um
set outline_rows 194
