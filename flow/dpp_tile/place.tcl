# Tile placement settings

set place_density 0.66
set place_seed 1

# Settings of a speed grade other than 140 MHz
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    source flow/dpp_tile/grade_$::env(GRADE).tcl
}
