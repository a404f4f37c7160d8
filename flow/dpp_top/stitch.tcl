# Top scan chains

# Chain indexes of each clock, at most so many flops a chain; chains 0 to 15 are the tiles' own
set scan_ports {clk_adc {16 17 18} apb_pclk {19}}
set scan_chain_limit 1000
set scan_column_width 60.0
