# Tile pin plan

set pin_layers {north Metal2 south Metal2 west Metal3 east Metal3}

set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set pixels [llength [lsearch -all -glob $port_names {xw_valid*}]]
set chains [llength [lsearch -all -glob $port_names {scan_in*}]]
set span [expr {$width / $pixels}]

proc bits {name first count} {
    set names {}
    for {set i $first} {$i < $first + $count} {incr i} {
        lappend names "$name\[$i\]"
    }
    return $names
}

# Place ports in order along one edge between two offsets, on the edge's layer and its track grid
proc place_row {names side from to} {
    global pin_layers tracks width height
    set layer [dict get $pin_layers $side]
    lassign [dict get $tracks $layer] x_offset x_pitch y_offset y_pitch
    set step [expr {($to - $from) / max(1, [llength $names] - 1)}]
    set at $from
    foreach name $names {
        if {$side in {north south}} {
            set x [expr {$x_offset + round(($at - $x_offset) / $x_pitch) * $x_pitch}]
            set y [expr {$side eq "north" ? $height : 0}]
        } else {
            set x [expr {$side eq "east" ? $width : 0}]
            set y [expr {$y_offset + round(($at - $y_offset) / $y_pitch) * $y_pitch}]
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        set at [expr {$at + $step}]
    }
}

# Samples above their channels
for {set c 0} {$c < $pixels} {incr c} {
    set middle [expr {($c + 0.5) * $span}]
    place_row [bits smp_data [expr {12 * $c}] 12] north [expr {$middle - 12}] [expr {$middle + 12}]
}

# Frame marker, apply token and calibration bus between the middle channels
set shared [concat smp_frame smp_apply cal_valid [bits cal_pixel 0 2] [bits cal_word 0 3] [bits cal_data 0 32]]
set middle [expr {($pixels / 2) * $span}]
place_row $shared north [expr {$middle - 40}] [expr {$middle + 40}]

# Exchange buses pixel by pixel, each eastward bit level with the bit that continues it in the next tile
set west {}
set east {}
for {set k 0} {$k < $pixels} {incr k} {
    lappend west nw_valid\[$k\] {*}[bits nw_amp [expr {16 * $k}] 16] xw_valid\[$k\] {*}[bits xw_amp [expr {16 * $k}] 16]
    lappend east xe_valid\[$k\] {*}[bits xe_amp [expr {16 * $k}] 16] ne_valid\[$k\] {*}[bits ne_amp [expr {16 * $k}] 16]
}
place_row $west west [expr {0.05 * $height}] [expr {0.80 * $height}]
place_row $east east [expr {0.05 * $height}] [expr {0.80 * $height}]

# Clock, reset and scan above the exchange
set control [concat clk_adc rst_adc_n scan_en scan_mode [bits scan_in 0 $chains] [bits scan_out 0 $chains]]
place_row $control west [expr {0.84 * $height}] [expr {0.95 * $height}]

# Counted events below their channels, with the frame marker beside pixel 0
for {set c 0} {$c < $pixels} {incr c} {
    set middle [expr {($c + 0.5) * $span}]
    set events [concat cnt_valid\[$c\] [bits cnt_bin [expr {3 * $c}] 3]]
    if {$c == 0} {
        lappend events cnt_frame
    }
    place_row $events south [expr {$middle - 5}] [expr {$middle + 5}]
}
