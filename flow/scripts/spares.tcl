# Spare groups

source flow/scripts/open.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Cells of a group: master, function and count
set scan_flop sg13g2_sdfrbpq_1
set group_cells [list \
    $scan_flop dff 2 \
    sg13g2_slgcp_1 icg 1 \
    sg13g2_nand2_1 nand2 2 \
    sg13g2_nor2_1 nor2 2 \
    sg13g2_inv_2 inv 2 \
    sg13g2_mux2_1 mux2 1 \
    sg13g2_xor2_1 xor2 1 \
    sg13g2_a21oi_1 a21oi 1 \
    sg13g2_o21ai_1 o21ai 1 \
    sg13g2_buf_2 buf 1]
set reset_pins {RESET_B}

# Refuse a flop type that the design doesn't use, and a level that already has spares
set design_flops 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        error "spares: [$inst getName] already exists"
    }
    if {[[$inst getMaster] getName] eq $scan_flop} {
        incr design_flops
    }
}
if {!$design_flops} {
    error "spares: the design has no $scan_flop"
}

# The clock net that the spare flops join, which the tree builder later splits into leaves
set clock_port [$block findBTerm clk_adc]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    error "spares: no clk_adc net"
}
set clock_net [$clock_port getNet]

# Core, rows and bins of occupied area from global placement
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set bin 4.0
set columns [expr {int(ceil(($core_x1 - $core_x0) / $bin))}]
set lines [expr {int(ceil(($core_y1 - $core_y0) / $bin))}]

proc bin_range {low high origin count} {
    global bin
    set first [expr {max(0, int(floor(($low - $origin) / $bin)))}]
    set last [expr {min($count - 1, int(ceil(($high - $origin) / $bin)) - 1)}]
    list $first $last
}

proc box_microns {box} {
    list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]
}

# Mark the bins that rows cover whole, so that no group lands on a macro, its halo or the notch
array set row_bin {}
foreach row [$block getRows] {
    lassign [box_microns [$row getBBox]] x0 y0 x1 y1
    lassign [bin_range $x0 $x1 $core_x0 $columns] c0 c1
    lassign [bin_range $y0 $y1 $core_y0 $lines] l0 l1
    for {set c $c0} {$c <= $c1} {incr c} {
        set bx0 [expr {$core_x0 + $c * $bin}]
        if {$bx0 < $x0 - 1e-6 || $bx0 + $bin > $x1 + 1e-6} {
            continue
        }
        for {set l $l0} {$l <= $l1} {incr l} {
            incr row_bin($c,$l)
        }
    }
}

# Occupied area in each bin
array set used {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || ![$inst isPlaced]} {
        continue
    }
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    lassign [bin_range $x0 $x1 $core_x0 $columns] c0 c1
    lassign [bin_range $y0 $y1 $core_y0 $lines] l0 l1
    for {set c $c0} {$c <= $c1} {incr c} {
        set ox [expr {min($x1, $core_x0 + ($c + 1) * $bin) - max($x0, $core_x0 + $c * $bin)}]
        for {set l $l0} {$l <= $l1} {incr l} {
            set oy [expr {min($y1, $core_y0 + ($l + 1) * $bin) - max($y0, $core_y0 + $l * $bin)}]
            if {$ox > 0 && $oy > 0} {
                set key $c,$l
                if {![info exists used($key)]} {
                    set used($key) 0.0
                }
                set used($key) [expr {$used($key) + $ox * $oy}]
            }
        }
    }
}

# Read the level's groups: index, aim, region allowed and boxes to keep clear of
set keep_out {}
source flow/$level/spares.tcl

# Window of a group: four rows of cells spread over about twice their width
set window_width 38.4
set window_height [expr {4 * $row_height}]
set window_columns [expr {int(ceil($window_width / $bin))}]
set window_lines [expr {int(ceil($window_height / $bin))}]

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Choose the window of least occupied area near the aim, inside the region, on rows and clear of the
# keep-out boxes; every 50 um from the aim counts as a tenth of the window filled
proc choose_window {aim region} {
    global core_x0 core_y0 bin columns lines window_columns window_lines row_bin used keep_out search_radius
    lassign $aim ax ay
    lassign $region rx0 ry0 rx1 ry1
    set best {}
    set window_area [expr {$window_columns * $window_lines * $bin * $bin}]
    set radius [expr {int(ceil($search_radius / $bin))}]
    set ac [expr {int(floor(($ax - $core_x0) / $bin))}]
    set al [expr {int(floor(($ay - $core_y0) / $bin))}]
    for {set c [expr {$ac - $radius}]} {$c <= $ac + $radius} {incr c} {
        for {set l [expr {$al - $radius}]} {$l <= $al + $radius} {incr l} {
            set c0 [expr {$c - $window_columns / 2}]
            set l0 [expr {$l - $window_lines / 2}]
            set c1 [expr {$c0 + $window_columns - 1}]
            set l1 [expr {$l0 + $window_lines - 1}]
            if {$c0 < 0 || $l0 < 0 || $c1 >= $columns || $l1 >= $lines} {
                continue
            }
            set box [list [expr {$core_x0 + $c0 * $bin}] [expr {$core_y0 + $l0 * $bin}] \
                [expr {$core_x0 + ($c1 + 1) * $bin}] [expr {$core_y0 + ($l1 + 1) * $bin}]]
            lassign $box x0 y0 x1 y1
            if {$x0 < $rx0 || $y0 < $ry0 || $x1 > $rx1 || $y1 > $ry1} {
                continue
            }
            set clear 1
            foreach other $keep_out {
                if {[overlaps $box $other]} {
                    set clear 0
                    break
                }
            }
            if {!$clear} {
                continue
            }
            set filled 0.0
            for {set i $c0} {$i <= $c1 && $clear} {incr i} {
                for {set j $l0} {$j <= $l1} {incr j} {
                    if {![info exists row_bin($i,$j)]} {
                        set clear 0
                        break
                    }
                    if {[info exists used($i,$j)]} {
                        set filled [expr {$filled + $used($i,$j)}]
                    }
                }
            }
            if {!$clear} {
                continue
            }
            set distance [expr {hypot(($x0 + $x1) / 2.0 - $ax, ($y0 + $y1) / 2.0 - $ay)}]
            set score [expr {$filled / $window_area + 0.1 * $distance / 50.0}]
            if {$best eq "" || $score < [lindex $best 0]} {
                set best [list $score $box [expr {$filled / $window_area}] $distance]
            }
        }
    }
    return $best
}

# Make a cell of a group and tie its inputs: resets high, the flops' clocks to clk_adc, all else low. The
# clock gate's clock is tied low too, since the tree builder stops at a dont_touch gate on the tree.
proc make_cell {master_name name low high clocked} {
    global block db reset_pins clock_net
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
            continue
        }
        set pin [$mterm getName]
        if {$pin in $reset_pins} {
            $iterm connect $high
        } elseif {$pin eq "CLK" && $clocked} {
            $iterm connect $clock_net
        } else {
            $iterm connect $low
        }
    }
    return $inst
}

proc make_tie {master_name name net} {
    global block db
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    $inst setDoNotTouch 1
    return $inst
}

# Put the group's cells into the window's four rows, widest first, each row's cells spread evenly
proc place_group {insts box} {
    global block row_height site_width
    lassign $box x0 y0 x1 y1
    set row_y [expr {$y0 + $row_height - fmod($y0 - [ord::dbu_to_microns [[$block getCoreArea] yMin]], $row_height)}]
    if {abs($row_y - $y0 - $row_height) < 1e-6} {
        set row_y $y0
    }
    set sorted [lsort -decreasing -real -index 0 [lmap inst $insts {
        list [ord::dbu_to_microns [[$inst getMaster] getWidth]] $inst
    }]]
    set rows {{} {} {} {}}
    set widths {0 0 0 0}
    foreach item $sorted {
        set least 0
        for {set r 1} {$r < 4} {incr r} {
            if {[lindex $widths $r] < [lindex $widths $least]} {
                set least $r
            }
        }
        lset rows $least [concat [lindex $rows $least] [list $item]]
        lset widths $least [expr {[lindex $widths $least] + [lindex $item 0]}]
    }
    foreach row $rows width $widths r {0 1 2 3} {
        set gap [expr {(($x1 - $x0) - $width) / ([llength $row] + 1)}]
        set x [expr {$x0 + $gap}]
        set y [expr {$row_y + $r * $row_height}]
        foreach item $row {
            lassign $item cell_width inst
            set sx [expr {round($x / $site_width) * $site_width}]
            $inst setLocation [ord::microns_to_dbu $sx] [ord::microns_to_dbu $y]
            $inst setPlacementStatus PLACED
            set x [expr {$x + $cell_width + $gap}]
        }
    }
}

# Insert the groups
set report [open $results/reports/spares.txt w]
foreach group $spare_groups {
    dict with group {}
    set chosen [choose_window $aim $region]
    if {$chosen eq ""} {
        error "spares: no window for group $index near $aim"
    }
    lassign $chosen score box filled distance

    set low [odb::dbNet_create $block spare_g${index}_lo]
    set high [odb::dbNet_create $block spare_g${index}_hi]
    set insts [list [make_tie sg13g2_tielo spare_g${index}_tielo $low] [make_tie sg13g2_tiehi spare_g${index}_tiehi $high]]
    foreach {master function count} $group_cells {
        for {set number 0} {$number < $count} {incr number} {
            set flop [expr {$function eq "dff"}]
            set inst [make_cell $master spare_g${index}_${function}_$number $low $high $flop]
            if {!$flop} {
                $inst setDoNotTouch 1
            }
            lappend insts $inst
        }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    place_group $insts $box

    lassign $box x0 y0 x1 y1
    set line [format "group %d %s at %.2f %.2f to %.2f %.2f, aim %.2f %.2f, %.1f um away, %.0f%% occupied" $index $name \
        $x0 $y0 $x1 $y1 {*}$aim $distance [expr {100 * $filled}]]
    puts "flow: spare $line"
    puts $report $line
}
close $report

# Join the new cells to the supplies
global_connect
write_db $env(OUT_DB)
