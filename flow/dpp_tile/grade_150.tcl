# Tile settings of the 150 MHz grade

# Outline of release 1.1's tile, 740.16 x 740.88 um
set outline_rows 194

# Seed of a trial placement in a build folder of its own, to see how far the loops move between placements of
# one netlist. The stage's stamp doesn't record it, so a folder must never mix seeds.
if {[info exists ::env(TRIAL_PLACE_SEED)]} {
    set place_seed $::env(TRIAL_PLACE_SEED)
}
