# Vertical routing room beside the tiles

read_db $env(IN_DB)
source flow/kit.tcl
source flow/dpp_top/settings.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Take the router's cell grid, whose usage counts blocked tracks as used
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "room: no global-route data in $env(IN_DB)"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]
set columns [expr {[llength $grid_x] - 1}]
set rows [expr {[llength $grid_y] - 1}]
puts [format "room: %d x %d global-route cells of %.2f um" $columns $rows \
    [expr {double([lindex $grid_x 1] - [lindex $grid_x 0]) / $dbu}]]

# Find the vertical layers among the top's signal layers
set vertical {}
set inside 0
foreach layer [$tech getLayers] {
    if {[$layer getName] eq [lindex $signal_layers 0]} {
        set inside 1
    }
    if {$inside && [$layer getType] eq "ROUTING" && [$layer getDirection] eq "VERTICAL"} {
        lappend vertical [$layer getName]
    }
    if {[$layer getName] eq [lindex $signal_layers end]} {
        set inside 0
    }
}
if {![llength $vertical]} {
    error "room: no vertical layer between [join $signal_layers { and }]"
}
puts "room: vertical layers [join $vertical {, }]"

# Index of the cell that holds a coordinate
proc cell_index {edges coordinate} {
    set index 0
    while {$index < [llength $edges] - 2 && [lindex $edges [expr {$index + 1}]] <= $coordinate} {
        incr index
    }
    return $index
}

# Count each net's guides on a vertical layer as one track across every cell edge that they span. The cell's
# usage holds these tracks plus the blocked ones.
array set wires {}
set guides 0
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        if {$layer ni $vertical} {
            continue
        }
        incr guides
        set box [$guide getBox]
        set x0 [cell_index $grid_x [$box xMin]]
        set x1 [cell_index $grid_x [expr {[$box xMax] - 1}]]
        set y0 [cell_index $grid_y [$box yMin]]
        set y1 [cell_index $grid_y [expr {[$box yMax] - 1}]]
        for {set x $x0} {$x <= $x1} {incr x} {
            for {set y $y0} {$y < $y1} {incr y} {
                incr wires($layer,$x,$y)
            }
        }
    }
}
if {!$guides} {
    error "room: no global-route guides on [join $vertical {, }] in $env(IN_DB)"
}
puts "room: $guides guides on the vertical layers"

# Tiles west to east, and the gaps beside them: the strip west of the first tile, the channels and the
# strip east of the last tile
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master} {
        set box [$inst getBBox]
        lappend tiles [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getName]]
    }
}
set tiles [lsort -integer -index 0 $tiles]
if {[llength $tiles] < 2} {
    error "room: found [llength $tiles] tiles"
}
set gaps [list [list "west strip" [$die xMin] [lindex $tiles 0 0]]]
for {set index 0} {$index < [llength $tiles] - 1} {incr index} {
    lappend gaps [list "channel $index" [lindex $tiles $index 1] [lindex $tiles [expr {$index + 1}] 0]]
}
lappend gaps [list "east strip" [lindex $tiles end 1] [$die xMax]]

# Bands: the tile row, and the feeder band above it up to the notch
set tile_y0 [lindex $tiles 0 2]
set tile_y1 [lindex $tiles 0 3]
set bands [list [list "tile row" $tile_y0 $tile_y1] \
    [list "feeder band" $tile_y1 [expr {$tile_y1 + round($feeder_height * $dbu)}]]]

# Physical tracks of a vertical layer between two x coordinates
proc tracks_between {layer x0 x1} {
    set track_grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$track_grid eq "NULL"} {
        error "room: no tracks on $layer"
    }
    set count 0
    foreach x [$track_grid getGridX] {
        if {$x >= $x0 && $x < $x1} {
            incr count
        }
    }
    return $count
}

# Sum each row of cells over the gap: available tracks are the capacity less the blocked ones. The top row
# of the grid has no edge above it and is left out.
set table {}
foreach gap $gaps {
    lassign $gap gap_name gap_x0 gap_x1
    set gap_columns {}
    for {set x 0} {$x < $columns} {incr x} {
        if {[lindex $grid_x [expr {$x + 1}]] > $gap_x0 && [lindex $grid_x $x] < $gap_x1} {
            lappend gap_columns $x
        }
    }
    foreach band $bands {
        lassign $band band_name band_y0 band_y1
        set band_rows {}
        for {set y 0} {$y < $rows - 1} {incr y} {
            set middle [expr {([lindex $grid_y $y] + [lindex $grid_y [expr {$y + 1}]]) / 2}]
            if {$middle >= $band_y0 && $middle < $band_y1} {
                lappend band_rows $y
            }
        }
        if {![llength $gap_columns] || ![llength $band_rows]} {
            error "room: $gap_name has no global-route cells in the $band_name"
        }
        foreach layer $vertical {
            set db_layer [$tech findLayer $layer]
            set available_sum 0
            set used_sum 0
            set least_available ""
            set most_used 0
            set worst_share -1
            foreach y $band_rows {
                set available 0
                set used 0
                foreach x $gap_columns {
                    set wire [expr {[info exists wires($layer,$x,$y)] ? $wires($layer,$x,$y) : 0}]
                    set usage [expr {int([$grid getUsage $db_layer $x $y])}]
                    if {$wire > $usage} {
                        error "room: $wire guides on $layer at cell $x $y, above the router's usage of $usage"
                    }
                    incr available [expr {int([$grid getCapacity $db_layer $x $y]) - ($usage - $wire)}]
                    incr used $wire
                }
                incr available_sum $available
                incr used_sum $used
                if {$least_available eq "" || $available < $least_available} {
                    set least_available $available
                }
                set most_used [expr {max($most_used, $used)}]
                set share [expr {$available > 0 ? 100.0 * $used / $available : ($used > 0 ? 999.0 : 0.0)}]
                if {$share > $worst_share} {
                    set worst_share $share
                    set worst_y [expr {double([lindex $grid_y $y]) / $dbu}]
                }
            }
            set count [llength $band_rows]
            lappend table [list $gap_name \
                [format "%.2f-%.2f" [expr {double([lindex $grid_x [lindex $gap_columns 0]]) / $dbu}] \
                    [expr {double([lindex $grid_x [expr {[lindex $gap_columns end] + 1}]]) / $dbu}]] \
                $band_name $layer [tracks_between $layer $gap_x0 $gap_x1] $count \
                [format "%.1f" [expr {double($available_sum) / $count}]] $least_available \
                [format "%.1f" [expr {double($used_sum) / $count}]] $most_used \
                [format "%.0f%%" [expr {$available_sum > 0 ? 100.0 * $used_sum / $available_sum : 0.0}]] \
                [format "%.0f%% at y %.1f" $worst_share $worst_y]]
        }
    }
}

# Print the table and keep it
set header {gap cells_um band layer gap_tracks rows available_mean available_least used_mean used_most use_mean worst_row}
set widths {11 16 12 10 10 5 14 15 9 9 8 18}
set text "Vertical routing room by row of global-route cells in $env(IN_DB)\n\n"
foreach line [linsert $table 0 $header] {
    set cells {}
    foreach cell $line width $widths {
        lappend cells [format "%-*s" $width $cell]
    }
    append text [string trimright [join $cells " "]] "\n"
}
puts -nonewline $text
set report [open $env(OUT) w]
puts -nonewline $report $text
close $report
puts "room: table written to $env(OUT)"
