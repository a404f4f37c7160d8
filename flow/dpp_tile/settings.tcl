# Tile settings used by several stages

# Outline
set die_width 740.16
set utilization 0.58

# Layers
set signal_layers {Metal2 Metal5}
set supply_pin_layer Metal5
