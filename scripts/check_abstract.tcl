# Outline and pin check of the top's abstract

set failures 0

proc fail {text} {
    global failures
    puts "check: FAIL $text"
    incr failures
}

proc pass {text} {
    puts "check: ok   $text"
}

proc microns {value} {
    ord::dbu_to_microns $value
}

proc box_list {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Read the kit and the abstract
foreach lef $env(LEF_FILES) {
    read_lef $lef
}
read_lef -library $env(ABSTRACT)
set master [[ord::get_db] findMaster dpp_top]
if {$master eq "NULL"} {
    error "check: no macro dpp_top in $env(ABSTRACT)"
}
set width [$master getWidth]
set height [$master getHeight]
puts [format "check: dpp_top is %.2f x %.2f um, class %s" [microns $width] [microns $height] [$master getType]]
if {[$master getType] ne "BLOCK"} {
    fail "dpp_top is not a block"
}

# Group the obstructions by layer
set obstructions {}
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [box_list $box]
}

# Find the notch from the overlap shapes: what the body leaves free in the north-east corner
if {![dict exists $obstructions OVERLAP]} {
    error "check: the abstract has no overlap shapes"
}
set body [lsort [dict get $obstructions OVERLAP]]
set notch_x 0
set notch_y 0
set body_area 0
foreach rect $body {
    lassign $rect x0 y0 x1 y1
    if {$y1 == $height} {
        set notch_x [expr {max($notch_x, $x1)}]
    }
    if {$x1 == $width} {
        set notch_y [expr {max($notch_y, $y1)}]
    }
    set body_area [expr {$body_area + double($x1 - $x0) * ($y1 - $y0)}]
}
set notch [list $notch_x $notch_y $width $height]
set notch_area [expr {double($width - $notch_x) * ($height - $notch_y)}]
if {$notch_x >= $width || $notch_y >= $height || $notch_x == 0 || $notch_y == 0} {
    fail "the overlap shapes leave no notch in the north-east corner"
} else {
    pass [format "notch %.2f %.2f to %.2f %.2f, %.1f um2" [microns $notch_x] [microns $notch_y] \
        [microns $width] [microns $height] [expr {$notch_area / 1e6}]]
}

# Check that the body covers the die less the notch, once
set overlapping 0
foreach a $body {
    foreach b $body {
        if {$a ne $b && [overlaps $a $b]} {
            incr overlapping
        }
    }
    if {[overlaps $a $notch]} {
        fail "overlap shape $a reaches into the notch"
    }
}
if {$overlapping || abs($body_area + $notch_area - double($width) * $height) > 1} {
    fail "the overlap shapes do not tile the L-shaped outline"
} else {
    pass [format "overlap shapes give an L-shaped outline of %.1f um2" [expr {$body_area / 1e6}]]
}

# Check the obstructions: the body on every layer the top routes on, nothing on the chip's layer
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if {![dict exists $obstructions $layer] || [lsort [dict get $obstructions $layer]] ne $body} {
        fail "$layer is not obstructed exactly over the L-shaped body"
    } else {
        pass "$layer obstructed over the L-shaped body, notch free"
    }
}
if {[dict exists $obstructions TopMetal2]} {
    fail "TopMetal2 carries obstructions"
}

# Expected edge of each signal pin; tile 0's samples are bits 0 to 47
proc expected_edge {name} {
    if {[regexp {^adc_data\[(\d+)\]$} $name -> bit]} {
        return [expr {$bit < 48 ? "north" : "notch"}]
    }
    foreach {edge patterns} {
        notch {adc_frame}
        south {rdo_*}
        west {apb_* clk_adc rst_adc_n scan_*}
    } {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $edge
            }
        }
    }
    return unknown
}

proc edge_of {rect} {
    global width height notch_x notch_y
    lassign $rect x0 y0 x1 y1
    if {$x0 == 0} {
        return west
    }
    if {$y0 == 0} {
        return south
    }
    if {$x1 == $width && $y1 <= $notch_y} {
        return east
    }
    if {$y1 == $height && $x1 <= $notch_x} {
        return north
    }
    if {$y1 == $notch_y && $x0 >= $notch_x} {
        return notch
    }
    if {$x1 == $notch_x && $y0 >= $notch_y} {
        return notch_west
    }
    return inside
}

# Check every pin: signals on their edge, supplies on TopMetal1, nothing in the notch or on TopMetal2
set counts {}
set supply_pins {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    set rects {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            set rect [box_list $box]
            lappend rects [list $layer $rect]
            if {[overlaps $rect $notch]} {
                fail "pin $name has a shape in the notch"
            }
            if {$layer eq "TopMetal2"} {
                fail "pin $name has a shape on TopMetal2"
            }
        }
    }
    if {![llength $rects]} {
        fail "pin $name has no shape"
        continue
    }
    if {$type in {POWER GROUND}} {
        lappend supply_pins $name
        set layers [lsort -unique [lmap shape $rects { lindex $shape 0 }]]
        if {$layers ne "TopMetal1"} {
            fail "supply pin $name on $layers"
        } else {
            pass [format "supply pin %s (%s) has %d shapes on TopMetal1" $name $type [llength $rects]]
        }
        continue
    }
    set wanted [expected_edge $name]
    set edges [lsort -unique [lmap shape $rects { edge_of [lindex $shape 1] }]]
    if {$edges ne $wanted} {
        fail "pin $name lies on $edges, expected $wanted"
    }
    dict incr counts $wanted
}
dict for {edge count} $counts {
    pass "$count signal pins checked on the $edge edge"
}
if {[lsort $supply_pins] ne {VDD VSS}} {
    fail "supply pins are [lsort $supply_pins], expected VDD and VSS"
}

# Place the block in a chip of its own, off the origin, and read the placed outline back
set chip [odb::dbChip_create [ord::get_db] [[ord::get_db] getTech]]
set block [odb::dbBlock_create $chip chip]
set offset [ord::microns_to_dbu 100]
$block setDieArea [odb::new_Rect 0 0 [expr {$width + 2 * $offset}] [expr {$height + 2 * $offset}]]
set inst [odb::dbInst_create $block $master u_dpp_top]
$inst setOrigin $offset $offset
$inst setPlacementStatus FIRM
set placed [box_list [$inst getBBox]]
set wanted [list $offset $offset [expr {$offset + $width}] [expr {$offset + $height}]]
if {$placed ne $wanted} {
    fail "placed at $placed, expected $wanted"
} else {
    pass [format "placed at %.2f %.2f in a chip of its own" [microns $offset] [microns $offset]]
}
lassign [$inst getLocation] placed_x placed_y
set placed_notch [list [expr {$notch_x + $placed_x}] [expr {$notch_y + $placed_y}] [lindex $placed 2] [lindex $placed 3]]
set placed_obstructions 0
foreach box [$master getObstructions] {
    lassign [box_list $box] x0 y0 x1 y1
    set rect [list [expr {$x0 + $placed_x}] [expr {$y0 + $placed_y}] [expr {$x1 + $placed_x}] [expr {$y1 + $placed_y}]]
    if {[overlaps $rect $placed_notch]} {
        fail "placed obstruction on [[$box getTechLayer] getName] reaches into the notch"
    }
    incr placed_obstructions
}
pass "$placed_obstructions placed obstructions keep out of the placed notch"

if {$failures} {
    puts "check: $failures failures in the abstract"
    exit 1
}
puts "check: the abstract passed"
