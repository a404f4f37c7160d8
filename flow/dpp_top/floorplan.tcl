# Top outline

set utilization 0.52

# Cells that placement, the clock trees, timing repair, hold buffers and the diodes at the tiles' pins add behind
# the synthesized netlist with its scan flops, as measured on the routed top (26%), so that the routed top lands
# at its utilization
set placement_growth 0.27

# Free core that the top's own cells need at the target
set top_cells [expr {($cell_area + $scan_growth) * (1 + $placement_growth)}]
set free_needed [expr {$top_cells / $utilization}]

# Footprints of the macros and the notch above tiles 1 to 3
set macro_area [expr {4 * $tile_width * $tile_height + 4 * $bank_sram_width * $bank_sram_height \
    + $table_sram_width * $table_sram_height}]
set notch_area [expr {($row_width - $control_width) * $control_height}]

# Solve for the core height, and give the SRAM and bank bands what the tiles, feeders and control leave
set core_height_needed [expr {($free_needed + $macro_area + $notch_area) / $row_width}]
set south_needed [expr {$core_height_needed - $tile_rows * $row_height - $feeder_height - $control_height}]
set south_rows [expr {int(ceil($south_needed / $row_height))}]
if {$south_rows * $row_height < $bank_sram_height + 2 * $row_height} {
    error "floorplan: the bank band has no room above the SRAMs"
}
set core_rows [expr {$south_rows + $tile_rows + $feeder_rows + $control_rows}]
set core_height [expr {$core_rows * $row_height}]

set die_width [expr {$row_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set die_box [list 0 0 $die_width $die_height]
set core_box [list $core_margin_x $core_margin_y [expr {$core_margin_x + $row_width}] [expr {$core_margin_y + $core_height}]]
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

# Report the derivation
set free_core [expr {$row_width * $core_height - $notch_area - $macro_area}]
set bank_band [expr {$south_rows * $row_height - $bank_sram_height}]
puts [format "flow: top cells %.0f um2 with scan and growth, free core needed %.0f um2" $top_cells $free_needed]
puts [format "flow: top die %.2f x %.2f um, core %.2f x %.2f um in %d rows" $die_width $die_height $row_width $core_height $core_rows]
puts [format "flow: bands from south: SRAM %.2f, bank %.2f, tiles %.2f, feeders %.2f, control %.2f um" \
    $bank_sram_height $bank_band [expr {$tile_rows * $row_height}] $feeder_height $control_height]
puts [format "flow: notch %.2f x %.2f um, free core %.0f um2, planned utilization %.1f%%" \
    [expr {$row_width - $control_width}] $control_height $free_core [expr {100.0 * $top_cells / $free_core}]]
