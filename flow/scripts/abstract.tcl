# Abstract of the routed top

set level $env(LEVEL)
read_db $env(IN_DB)
source flow/kit.tcl
source flow/$level/settings.tcl
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]

# Find the notch by its obstructions, which must reach the die's north-east corner on every notch layer
set notch_boxes {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        dict set notch_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin]]
    }
}
if {[lsort [dict keys $notch_boxes]] ne [lsort $notch_layers]} {
    error "abstract: notch obstructions on [dict keys $notch_boxes], expected $notch_layers"
}
if {[llength [lsort -unique [dict values $notch_boxes]]] != 1} {
    error "abstract: the notch obstructions differ between layers"
}
lassign [lindex [dict values $notch_boxes] 0] notch_x notch_y

# The die's notch edge lies one track below the obstructions, where the notch pins end
set notch_x [ord::dbu_to_microns $notch_x]
set notch_y [expr {[ord::dbu_to_microns $notch_y] - $notch_pin_gap}]
puts [format "flow: %s notch %.2f %.2f to %.2f %.2f" $level $notch_x $notch_y $die_x1 $die_y1]

# Write the abstract with every layer that the level uses blocked over the whole die
set bloated $env(OUT_LEF).bloated
write_abstract_lef -bloat_occupied_layers $bloated
set channel [open $bloated]
set text [read $channel]
close $channel
set start [string first "\n  OBS\n" $text]
set end [string first "\n  END\n" $text $start]
if {$start < 0 || $end < 0} {
    error "abstract: no obstruction section in $bloated"
}
set blocked [regexp -all -inline -line {^    LAYER (\S+) ;$} [string range $text $start $end]]
set blocked [lmap {line name} $blocked { set name }]
if {[lsort $blocked] ne [lsort $notch_layers]} {
    error "abstract: the routed top uses $blocked, expected $notch_layers"
}

# Give the L-shaped body as two rectangles, on the overlap layer for the chip's placer and on every
# routing layer of the top for its router. TopMetal2 and the notch stay free for the chip.
set body [list \
    [format "RECT  0 0 %.3f %.3f ;" $die_x1 $notch_y] \
    [format "RECT  0 %.3f %.3f %.3f ;" $notch_y $notch_x $die_y1]]
set section "\n  OBS"
foreach layer [concat OVERLAP $notch_layers] {
    append section "\n    LAYER $layer ;"
    foreach rect $body {
        append section "\n     $rect"
    }
}
set text [string replace $text $start $end "$section\n"]
set channel [open $env(OUT_LEF) w]
puts -nonewline $channel $text
close $channel
file delete $bloated
puts "flow: $level abstract written with the L-shaped outline"
