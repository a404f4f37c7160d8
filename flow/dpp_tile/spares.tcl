# Tile spare groups

# Nine groups on a 3 by 3 grid over the core, each searched for within 60 um of its grid point, or as far as
# the grade's settings allow
if {![info exists search_radius]} {
    set search_radius 60.0
}
set spare_groups {}
set index 0
foreach line {0 1 2} {
    foreach column {0 1 2} {
        set aim [list [expr {$core_x0 + ($column + 0.5) * ($core_x1 - $core_x0) / 3}] \
            [expr {$core_y0 + ($line + 0.5) * ($core_y1 - $core_y0) / 3}]]
        lappend spare_groups [dict create index $index name "grid $column,$line" aim $aim \
            region [list $core_x0 $core_y0 $core_x1 $core_y1]]
        incr index
    }
}

# Keep clear of each pixel's pole loop: the box around the cells that lie both behind a y register's output
# and ahead of a y register's data pin, widened by 5 um
set loop_margin 5.0
set pixels [llength [get_ports xw_valid*]]
for {set pixel 0} {$pixel < $pixels} {incr pixel} {
    set registers [get_cells "g_pixel\\\[$pixel\\\].u_channel.u_pole.y\\\[*"]
    if {![llength $registers]} {
        error "spares: no y registers of pixel $pixel"
    }
    set ahead [get_fanout -from [get_pins -of_objects $registers -filter "direction == output"] -flat -only_cells]
    set behind [get_fanin -to [get_pins -of_objects $registers -filter "name == D"] -flat -only_cells]
    set names {}
    foreach cell $ahead {
        dict set names [get_full_name $cell] 1
    }
    set box {}
    set count 0
    foreach cell $behind {
        if {![dict exists $names [get_full_name $cell]]} {
            continue
        }
        lassign [box_microns [[sta::sta_to_db_inst $cell] getBBox]] x0 y0 x1 y1
        if {$box eq ""} {
            set box [list $x0 $y0 $x1 $y1]
        } else {
            set box [list [expr {min($x0, [lindex $box 0])}] [expr {min($y0, [lindex $box 1])}] \
                [expr {max($x1, [lindex $box 2])}] [expr {max($y1, [lindex $box 3])}]]
        }
        incr count
    }
    lassign $box x0 y0 x1 y1
    set box [list [expr {$x0 - $loop_margin}] [expr {$y0 - $loop_margin}] [expr {$x1 + $loop_margin}] [expr {$y1 + $loop_margin}]]
    lappend keep_out $box
    puts [format "flow: pixel %d loop, %d cells in %.2f %.2f to %.2f %.2f" $pixel $count {*}$box]
}
