# Tile outline

set core_margin_x 4.80
set core_margin_y 3.78

# Cells that the clock tree, timing repair and hold buffers add behind the synthesized netlist with its scan
# flops, as measured on the routed tile (8.5%), so that the routed tile lands at its utilization
set placement_growth 0.085

# Keep the width and give the core the rows that the utilization target needs
set core_width [expr {$die_width - 2 * $core_margin_x}]
set needed [expr {($cell_area + $scan_growth) * (1 + $placement_growth) / $utilization}]
set rows [expr {int(ceil($needed / ($core_width * $row_height)))}]

# Keep the rows of a released outline where a grade must drop into its place
if {[info exists outline_rows]} {
    set rows $outline_rows
}
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin_y}]

set die_box [list 0 0 $die_width $die_height]
set core_box [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$core_margin_y + $core_height}]]
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
puts [format "flow: tile die %.2f x %.2f um, core %.2f x %.2f um in %d rows" $die_width $die_height $core_width $core_height $rows]
