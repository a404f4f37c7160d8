# Top outline

set utilization 0.52

# Cells that placement, the clock trees, timing repair, hold buffers and the diodes at the tiles' pins add behind
# the synthesized netlist with its scan flops, as measured on the routed top (20.1% in run top-r11), so that the
# routed top lands at its utilization
set placement_growth 0.20

# Free core that the top's own cells need at the target
set top_cells [expr {($cell_area + $scan_growth) * (1 + $placement_growth)}]
set free_needed [expr {$top_cells / $utilization}]

# Footprints of the macros
set macro_area [expr {4 * $tile_width * $tile_height + 4 * $bank_sram_width * $bank_sram_height \
    + $table_sram_width * $table_sram_height}]

# Free core of a full row and of a row of the control band, which the notch cuts to the control region's width
set full_row [expr {$row_width * $row_height}]
set control_row [expr {$control_width * $row_height}]
proc free_core {south_rows control_rows} {
    global full_row control_row tile_rows feeder_rows macro_area
    expr {($south_rows + $tile_rows + $feeder_rows) * $full_row + $control_rows * $control_row - $macro_area}
}

# Solve in whole south rows with the least control band, then give the control band the rows that make up the
# rest, so that the free core moves in steps of a control row
set south_rows [expr {int(floor(($free_needed - [free_core 0 $control_rows_least]) / $full_row))}]
set short [expr {$free_needed - [free_core $south_rows $control_rows_least]}]
set control_rows [expr {$control_rows_least + int(ceil($short / $control_row))}]

# Keep the rows of a released outline where a grade must drop into its place
if {[info exists outline_rows]} {
    lassign $outline_rows south_rows control_rows
}
if {$south_rows * $row_height < $bank_sram_height + 2 * $row_height} {
    error "floorplan: the bank band has no room above the SRAMs"
}
set control_height [expr {$control_rows * $row_height}]
set core_rows [expr {$south_rows + $tile_rows + $feeder_rows + $control_rows}]
set core_height [expr {$core_rows * $row_height}]

# Keep the control band's rows on the block for the macro placement
odb::dbIntProperty_create [ord::get_db_block] control_rows $control_rows

set die_width [expr {$row_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set die_box [list 0 0 $die_width $die_height]
set core_box [list $core_margin_x $core_margin_y [expr {$core_margin_x + $row_width}] [expr {$core_margin_y + $core_height}]]
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

# Report the derivation
set free_core [free_core $south_rows $control_rows]
set notch_area [expr {($row_width - $control_width) * $control_height}]
set bank_band [expr {$south_rows * $row_height - $bank_sram_height}]
puts [format "flow: top cells %.0f um2 with scan and growth, free core needed %.0f um2" $top_cells $free_needed]
puts [format "flow: top die %.2f x %.2f um (%.0f um2), core %.2f x %.2f um in %d rows" $die_width $die_height \
    [expr {$die_width * $die_height}] $row_width $core_height $core_rows]
puts [format "flow: bands from south: SRAM %.2f, bank %.2f, tiles %.2f, feeders %.2f, control %.2f um (%d rows)" \
    $bank_sram_height $bank_band [expr {$tile_rows * $row_height}] $feeder_height $control_height $control_rows]
puts [format "flow: notch %.2f x %.2f um (%.0f um2), free core %.0f um2, planned utilization %.1f%%" \
    [expr {$row_width - $control_width}] $control_height $notch_area $free_core [expr {100.0 * $top_cells / $free_core}]]
