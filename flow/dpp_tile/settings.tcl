# Tile settings used by several stages

# Outline
set die_width 740.16
set utilization 0.58

# Layers
set signal_layers {Metal2 Metal5}
set supply_pin_layer Metal5

# Settings of a speed grade other than 140 MHz
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    source flow/dpp_tile/grade_$::env(GRADE).tcl
}
