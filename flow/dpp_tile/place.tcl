# Tile placement settings

set place_density 0.66
set place_seed 1
