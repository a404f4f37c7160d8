# Top pin plan

set pin_layers {north Metal2 notch Metal2 south Metal2 west Metal3}
set pin_length 0.72

set die [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]

proc bits {name first count} {
    set names {}
    for {set i $first} {$i < $first + $count} {incr i} {
        lappend names "$name\[$i\]"
    }
    return $names
}

proc box_of {inst} {
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }
}

# Macros and the notch, found by master and by the obstruction in the die's north-east corner
set tiles {}
set bank_srams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $tile_master} {
        lappend tiles [list [lindex [box_of $inst] 0] $inst]
    } elseif {$master eq $bank_sram_master} {
        lappend bank_srams [list [lindex [box_of $inst] 0] $inst]
    } elseif {$master eq $table_sram_master} {
        set table_sram $inst
    }
}
set tiles [lmap item [lsort -real -index 0 $tiles] { lindex $item 1 }]
set bank_srams [lmap item [lsort -real -index 0 $bank_srams] { lindex $item 1 }]
set notch {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set notch [lmap value [list [$box xMin] [$box yMin]] { ord::dbu_to_microns $value }]
    }
}
if {![llength $notch] || [llength $tiles] != 4 || [llength $bank_srams] != 4} {
    error "pins: the macros or the notch are not placed"
}
lassign $notch notch_x notch_y
set notch_y [expr {$notch_y - $notch_pin_gap}]

# Place ports in order along an edge between two offsets, on the edge's layer and its track grid.
# Notch pins stand inside the rectangular die, with their outer end on the notch's lower edge.
proc place_row {names side from to} {
    global pin_layers tracks die_y1 notch_y pin_length
    set layer [dict get $pin_layers $side]
    lassign [dict get $tracks $layer] x_offset x_pitch y_offset y_pitch
    set step [expr {($to - $from) / max(1, [llength $names] - 1)}]
    set at $from
    foreach name $names {
        if {$side eq "west"} {
            set y [expr {$y_offset + round(($at - $y_offset) / $y_pitch) * $y_pitch}]
            place_pin -pin_name $name -layer $layer -location [list 0 $y] -force_to_die_boundary
        } else {
            set x [expr {$x_offset + round(($at - $x_offset) / $x_pitch) * $x_pitch}]
            if {$side eq "notch"} {
                place_pin -pin_name $name -layer $layer -location [list $x [expr {$notch_y - $pin_length / 2}]] \
                    -pin_size [list 0.20 $pin_length]
            } else {
                place_pin -pin_name $name -layer $layer -location [list $x [expr {$side eq "north" ? $die_y1 : 0}]] \
                    -force_to_die_boundary
            }
        }
        set at [expr {$at + $step}]
    }
}

# ADC samples above their tile's channels: tile 0 on the outer north edge west of the table SRAM,
# tiles 1 to 3 on the notch's lower edge
set pixels [expr {[llength [lsearch -all -glob $port_names {adc_data*}]] / (12 * 4)}]
set north_x0 [expr {[lindex [box_of [lindex $tiles 0]] 0] + 10.0}]
set north_span [expr {([lindex [box_of $table_sram] 0] - 10.0 - $north_x0) / $pixels}]
foreach inst $tiles row {0 1 2 3} {
    lassign [box_of $inst] x0 y0 x1 y1
    set span [expr {($x1 - $x0) / $pixels}]
    for {set c 0} {$c < $pixels} {incr c} {
        set names [bits adc_data [expr {12 * ($row * $pixels + $c)}] 12]
        if {$row == 0} {
            set middle [expr {$north_x0 + ($c + 0.5) * $north_span}]
            place_row $names north [expr {$middle - 12}] [expr {$middle + 12}]
        } else {
            set middle [expr {$x0 + ($c + 0.5) * $span}]
            place_row $names notch [expr {$middle - 12}] [expr {$middle + 12}]
        }
    }
}

# Frame marker on the notch edge, central to the four feeders
set middle [expr {([lindex [box_of [lindex $tiles 1]] 2] + [lindex [box_of [lindex $tiles 2]] 0]) / 2}]
place_row adc_frame notch $middle $middle

# Readout on the south edge, in the gap between SRAMs 1 and 2
set gap_x0 [lindex [box_of [lindex $bank_srams 1]] 2]
set gap_x1 [lindex [box_of [lindex $bank_srams 2]] 0]
set readout [concat [bits rdo_data 0 32] rdo_valid rdo_last rdo_ready]
place_row $readout south [expr {$gap_x0 + 10}] [expr {$gap_x1 - 10}]

# APB on the west edge beside the control region and the feeder band
lassign [box_of [lindex $tiles 0]] tile_x0 tile_y0 tile_x1 tile_y1
set apb [concat apb_pclk apb_presetn apb_psel apb_penable apb_pwrite [bits apb_paddr 0 12] \
    [bits apb_pwdata 0 32] [bits apb_prdata 0 32] apb_pready apb_pslverr]
place_row $apb west [expr {$tile_y1 + 2}] [expr {$die_y1 - 12}]

# Clock, reset and scan on the west edge beside tile 0's own clock and scan pins
set chains [llength [lsearch -all -glob $port_names {scan_in*}]]
set test [concat [bits scan_in 0 $chains] scan_en scan_mode clk_adc rst_adc_n [bits scan_out 0 $chains]]
place_row $test west [expr {$tile_y0 + 0.50 * ($tile_y1 - $tile_y0)}] [expr {$tile_y1 - 4}]
