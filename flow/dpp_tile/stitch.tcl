# Tile scan chains

# Chain indexes of each clock, at most so many flops a chain
set scan_ports {clk_adc {0 1 2 3}}
set scan_chain_limit 1000
set scan_column_width 40.0
