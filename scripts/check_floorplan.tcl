# Floorplan and scan check

set level $env(LEVEL)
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

# Targets of the specification
set targets {
    dpp_tile {
        width {735.0 745.0}
        utilization {57.0 59.0}
        top_layer Metal5
        supply_pin_layer Metal5
        sides {
            north {smp_* cal_*}
            south {cnt_*}
            west {xw_* nw_* clk_adc rst_adc_n scan_*}
            east {xe_* ne_*}
        }
        chain_limit 1000
    }
    dpp_top {
        utilization {51.0 53.0}
        top_layer TopMetal1
        supply_pin_layer TopMetal1
        sides {
            north {adc_*}
            south {rdo_*}
            west {apb_* clk_adc rst_adc_n scan_*}
        }
        chain_limit 1000
        channel_most 25.0
        readout_gap_least 150.0
        macro_halo {1.92 3.78}
    }
}
set target [dict get $targets $level]

# Read the placed design and the flow's settings
foreach lef $env(LEF_FILES) {
    read_lef $lef
}
read_def $env(DEF)
source flow/kit.tcl
source flow/$level/settings.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

# Outline and utilization
if {[dict exists $target width]} {
    set width [microns [$die dx]]
    lassign [dict get $target width] least most
    if {$width < $least || $width > $most} {
        fail [format "die width %.2f um, target %.0f to %.0f" $width $least $most]
    } else {
        pass [format "die width %.2f um" $width]
    }
}

# Utilization: the level's own placed cells without fill over the core less macros and hard blockages,
# which for the top is its L-shaped core less the tiles and SRAMs
set area 0.0
set unplaced 0
set free_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set hard_blockages {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend hard_blockages $box
        set free_area [expr {$free_area - [microns [$box getDX]] * [microns [$box getDY]]}]
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        set free_area [expr {$free_area - [microns [$box getDX]] * [microns [$box getDY]]}]
        continue
    }
    if {[$master isFiller]} {
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
    }
    set area [expr {$area + [microns [$box getDX]] * [microns [$box getDY]]}]
}
set percent [expr {100.0 * $area / $free_area}]
lassign [dict get $target utilization] least most
if {$unplaced} {
    fail "$unplaced cells are not placed"
}
# Judge a placed layout by the window's top alone, with room below it for what is still to come: the clock
# tree, repair and hold buffers add about 2 points at the tile and 5 at the top (runs tile-r5 and top-r12)
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [$net getWire] ne ""} {
        set routed 1
        break
    }
}
set aim_window [expr {($least + $most) / 2}]
if {!$routed} {
    set least [expr {$least - 6.0}]
}
if {$percent < $least || $percent > $most} {
    fail [format "utilization %.1f%%, target %.0f to %.0f%% (%s)" $percent $least $most [expr {$routed ? "routed" : "placed"}]]
} else {
    pass [format "utilization %.1f%% on the %s layout (placed cells without fill over the core less macros and blockages)" \
        $percent [expr {$routed ? "routed" : "placed"}]]
}
set aim ""
foreach file [list flow/$level/settings.tcl flow/$level/floorplan.tcl] {
    set channel [open $file]
    regexp -line {^set utilization ([0-9.]+)} [read $channel] -> aim
    close $channel
    if {$aim ne ""} {
        break
    }
}
if {$aim eq "" || abs(100.0 * $aim - $aim_window) > 0.01} {
    fail "the flow's floorplan aims at utilization '$aim', not [expr {$aim_window / 100.0}]"
}

# Routing layers: the flow's settings, the pins and the supply straps
set top_layer [dict get $target top_layer]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
if {[lindex $signal_layers end] ne $top_layer} {
    fail "the flow routes signals up to [lindex $signal_layers end], target $top_layer"
} else {
    pass "signals routed up to $top_layer"
}
if {$supply_pin_layer ne [dict get $target supply_pin_layer]} {
    fail "the flow puts supply pins on $supply_pin_layer"
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                fail "supply wire of [$net getName] on [$layer getName]"
                break
            }
        }
    }
}

# Pin sides: each port on the edge that its name calls for, and no pin above the top layer
set sides [dict get $target sides]
set misplaced 0
set supply_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                fail "pin $name on [$layer getName]"
            }
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {[$layer getName] eq [dict get $target supply_pin_layer]} {
                    incr supply_pins
                }
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set edge [expr {$y >= [$die yMax] - 1000 ? "north" : $y <= [$die yMin] + 1000 ? "south" :
                            $x <= [$die xMin] + 1000 ? "west" : $x >= [$die xMax] - 1000 ? "east" : "inside"}]
            foreach closed [concat $hard_blockages [lmap obstruction [$block getObstructions] { $obstruction getBBox }]] {
                if {$edge eq "inside" && abs([$box yMax] - [$closed yMin]) <= 1000
                        && $x >= [$closed xMin] && $x <= [$closed xMax]} {
                    set edge "north"
                }
            }
            set wanted {}
            dict for {side patterns} $sides {
                foreach pattern $patterns {
                    if {[string match $pattern $name]} {
                        set wanted $side
                    }
                }
            }
            if {$edge eq "inside"} {
                fail "pin $name lies inside the die, wanted on the $wanted edge"
                incr misplaced
            } elseif {$edge ne $wanted} {
                fail "pin $name on the $edge edge, wanted $wanted"
                incr misplaced
            }
            dict set pin_y $name $y
            dict set pin_x $name $x
        }
    }
}
if {!$misplaced} {
    pass "every pin on its side"
}
if {!$supply_pins} {
    fail "no supply pin on [dict get $target supply_pin_layer]"
}

# Exchange buses cross the channel straight: each eastward bit level with the bit that continues it
if {$level eq "dpp_tile"} {
    set crooked 0
    foreach {from to} {xe_ nw_ ne_ xw_} {
        dict for {name y} $pin_y {
            if {[string match "${from}*" $name]} {
                set partner [string replace $name 0 2 $to]
                if {![dict exists $pin_y $partner] || [dict get $pin_y $partner] != $y} {
                    incr crooked
                }
            }
        }
    }
    if {$crooked} {
        fail "$crooked exchange pins are not level with their partners on the other edge"
    } else {
        pass "exchange pins level across the tile"
    }

    # Samples above their own channel
    set pixels [llength [dict keys $pin_x {xw_valid*}]]
    set span [expr {[$die dx] / double($pixels)}]
    set strays 0
    dict for {name x} $pin_x {
        if {[regexp {^smp_data\[(\d+)\]$} $name -> bit] && int($x / $span) != $bit / 12} {
            incr strays
        }
    }
    if {$strays} {
        fail "$strays sample pins lie outside their channel"
    } else {
        pass "sample pins above their channels"
    }
}

# Macros of the top: tiles in one row, counter SRAMs mirrored below with the readout gap between the
# pairs, the calibration SRAM in the north-west, and the notch closed
if {$level eq "dpp_top"} {
    proc macros_of {pattern} {
        set found {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
                lappend found [list [$inst getName] $inst]
            }
        }
        lmap item [lsort -dictionary -index 0 $found] { lindex $item 1 }
    }
    set tiles [macros_of {^u_tile\d$}]
    set srams [macros_of {^u_bank\d\.u_sram\.u_macro$}]
    set table [macros_of {^u_cal_table\.u_sram\.u_macro$}]
    if {[llength $tiles] != 4 || [llength $srams] != 4 || [llength $table] != 1} {
        fail "found [llength $tiles] tiles, [llength $srams] counter SRAMs and [llength $table] calibration SRAMs"
    } else {
        set row_y [lsort -unique [lmap tile $tiles { [$tile getBBox] yMin }]]
        set orientations [lsort -unique [lmap tile $tiles { $tile getOrient }]]
        set widest 0.0
        for {set i 1} {$i < 4} {incr i} {
            set gap [microns [expr {[[[lindex $tiles $i] getBBox] xMin] - [[[lindex $tiles $i-1] getBBox] xMax]}]]
            set widest [expr {max($widest, $gap)}]
        }
        if {[llength $row_y] != 1 || [llength $orientations] != 1 || $widest > [dict get $target channel_most] || $widest < 0} {
            fail [format "tiles: rows %d, orientations %s, widest channel %.2f um" [llength $row_y] $orientations $widest]
        } else {
            pass [format "tiles in one row west to east, all %s, channels at most %.2f um" $orientations $widest]
        }

        set tile_bottom [[[lindex $tiles 0] getBBox] yMin]
        set tile_top [[[lindex $tiles 0] getBBox] yMax]
        set faults 0
        foreach sram $srams tile $tiles {
            set box [$sram getBBox]
            set middle [expr {([$box xMin] + [$box xMax]) / 2}]
            if {[$sram getOrient] ne "MX" || [$box yMax] > $tile_bottom
                    || $middle < [[$tile getBBox] xMin] || $middle > [[$tile getBBox] xMax]} {
                fail "[$sram getName] is [$sram getOrient], not mirrored below its tile"
                incr faults
            }
        }
        set gap [microns [expr {[[[lindex $srams 2] getBBox] xMin] - [[[lindex $srams 1] getBBox] xMax]}]]
        if {$gap < [dict get $target readout_gap_least]} {
            fail [format "readout gap between the SRAM pairs %.2f um" $gap]
        } elseif {!$faults} {
            pass [format "counter SRAMs mirrored below their tiles, pairs pushed apart by %.2f um" $gap]
        }
        set box [[lindex $table 0] getBBox]
        set tile0 [[lindex $tiles 0] getBBox]
        set middle [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[$box yMin] < $tile_top || $middle > [$tile0 xMax]} {
            fail "the calibration SRAM is not in the north-west control region"
        } else {
            pass "calibration SRAM in the north-west control region"
        }
    }

    # ADC samples above their own tile
    if {[llength $tiles] == 4} {
        set bits_per_tile [expr {[llength [dict keys $pin_x {adc_data*}]] / 4}]
        set strays 0
        dict for {name x} $pin_x {
            if {[regexp {^adc_data\[(\d+)\]$} $name -> bit]} {
                set box [[lindex $tiles [expr {$bit / $bits_per_tile}]] getBBox]
                if {$x < [$box xMin] || $x > [$box xMax]} {
                    incr strays
                }
            }
        }
        if {$strays} {
            fail "$strays ADC pins lie outside their tile's span"
        } else {
            pass "ADC pins above their tiles"
        }
    }

    # The notch: a hard blockage in the north-east corner above the tiles, closed on every routing layer
    set notch ""
    foreach box $hard_blockages {
        if {[$box xMax] == [$core xMax] && [$box yMax] == [$core yMax]} {
            set notch $box
        }
    }
    if {$notch eq ""} {
        fail "no placement blockage closes the north-east notch"
    } else {
        # The die's own notch starts one core margin inside the blockage, which also keeps cells off that margin.
        # Its lower edge may stand one track higher on the obstructions, which keeps them off the notch pins.
        set die [$block getDieArea]
        set notch_die_x [expr {[$notch xMin] + [$core xMin] - [$die xMin]}]
        set notch_die_y [expr {[$notch yMin] + [$core yMin] - [$die yMin] + [ord::microns_to_dbu 0.5]}]
        set closed {}
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[$box xMin] <= $notch_die_x && [$box yMin] <= $notch_die_y && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
                lappend closed [[$box getTechLayer] getName]
            }
        }
        set open_layers {}
        foreach layer [$tech getLayers] {
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level && [$layer getName] ni $closed} {
                lappend open_layers [$layer getName]
            }
        }
        if {[llength $open_layers]} {
            fail "the notch is open on $open_layers"
        } else {
            pass [format "notch %.2f x %.2f um closed to placement and on every routing layer" \
                [microns [$notch getDX]] [microns [$notch getDY]]]
        }
    }

    # Keep-outs: no cell in the notch or within a macro's halo
    lassign [dict get $target macro_halo] halo_x halo_y
    set halo_x [ord::microns_to_dbu $halo_x]
    set halo_y [ord::microns_to_dbu $halo_y]
    set keep_outs {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend keep_outs [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
        }
    }
    if {$notch ne ""} {
        lappend keep_outs [list [$notch xMin] [$notch yMin] [$notch xMax] [$notch yMax]]
    }
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        foreach keep_out $keep_outs {
            lassign $keep_out x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                incr intruders
                break
            }
        }
    }
    if {$intruders} {
        fail "$intruders cells lie in the notch or in a macro's halo"
    } else {
        pass "no cell in the notch or in a macro's halo"
    }
}

# Scan chains: from each scan_in through SCD pins to its scan_out, one clock source each
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Nets reached from a net through buffers, inverters and delay cells, which repair may put into a chain
proc through_buffers {net} {
    set reached [list $net]
    for {set i 0} {$i < [llength $reached]} {incr i} {
        foreach iterm [[lindex $reached $i] getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [regexp {_(buf|inv|dlygate4sd\d)_\d+$} [$master getName]]} {
                foreach out [[$iterm getInst] getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend reached [$out getNet]
                    }
                }
            }
        }
    }
    return $reached
}

# Read the spare cells that a metal-only fix's mapping table uses
set used_spares {}
if {[info exists env(SPARE_TABLE)] && $env(SPARE_TABLE) ne ""} {
    set table [open $env(SPARE_TABLE)]
    set header [split [string trim [gets $table]] ,]
    if {[lrange $header 0 3] ne {cell pin was net}} {
        error "check: $env(SPARE_TABLE) starts with '$header', not cell,pin,was,net"
    }
    while {[gets $table line] >= 0} {
        set cell [lindex [split $line ,] 0]
        if {[string match spare_* $cell] && $cell ni $used_spares} {
            lappend used_spares $cell
        }
    }
    close $table
    foreach cell $used_spares {
        if {[$block findInst $cell] eq "NULL"} {
            fail "$env(SPARE_TABLE) uses $cell, which $level doesn't hold"
        }
    }
}

# Spare flops carry no function and stay out of the chains, so they are counted apart. A spare flop that the
# mapping table uses is a scan flop like any other.
set scan_flops {}
set spare_flops {}
set used_flops {}
set chained_spares {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    if {[string match spare_* [$inst getName]] && [$inst getName] ni $used_spares} {
        lappend spare_flops [$inst getName]
    } else {
        dict set scan_flops [$inst getName] 0
    }
    if {[$inst getName] in $used_spares} {
        lappend used_flops [$inst getName]
    }
}
set chained 0
source flow/$level/stitch.tcl
set own_chains [concat {*}[dict values $scan_ports]]
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        continue
    }
    set net [$bterm getNet]
    if {$index ni $own_chains} {
        set block_pins [concat {*}[lmap reached [through_buffers $net] {
            lmap iterm [$reached getITerms] {
                if {[[[$iterm getInst] getMaster] isBlock]} { set iterm } else { continue }
            }
        }]]
        if {[llength $block_pins] != 1} {
            fail "scan_in\[$index\] reaches [llength $block_pins] block pins, wanted one chain of a block"
        } else {
            pass "scan_in\[$index\] goes to [[[lindex $block_pins 0] getInst] getName]/[[[lindex $block_pins 0] getMTerm] getName]"
        }
        continue
    }
    set chain {}
    while {1} {
        set next {}
        foreach reached [through_buffers $net] {
            foreach iterm [$reached getITerms] {
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    lappend next [$iterm getInst]
                }
            }
        }
        if {[llength $next] == 1 && [[lindex $next 0] getName] in $spare_flops} {
            fail "chain $index reaches the spare flop [[lindex $next 0] getName][expr {[llength $used_spares] ? ", which the mapping table doesn't use" : ""}]"
            lappend chained_spares [[lindex $next 0] getName]
            break
        }
        if {[llength $next] != 1 || [dict get $scan_flops [[lindex $next 0] getName]]} {
            break
        }
        set next [lindex $next 0]
        dict set scan_flops [$next getName] 1
        if {[$next getName] in $used_flops} {
            dict set used_on [$next getName] "chain $index as flop [expr {[llength $chain] + 1}]"
        }
        lappend chain $next
        set net [[$next findITerm Q] getNet]
    }
    set ends_at [concat {*}[lmap reached [through_buffers $net] { lmap port [$reached getBTerms] { $port getName } }]]
    set clocks [lsort -unique [lmap inst $chain { clock_source $inst }]]
    set text "chain $index: [llength $chain] flops, clocks $clocks, ends at $ends_at"
    if {![llength $chain] || "scan_out\[$index\]" ni $ends_at || [llength $clocks] != 1 || [lindex $clocks 0] eq ""
            || [llength $chain] > [dict get $target chain_limit]} {
        fail $text
        continue
    }

    # A last flop that feeds only the data pin of one other flop is a first stage, and must not end a chain
    set last [lindex $chain end]
    set readers [lmap iterm [[[$last findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} { set iterm } else { continue }
    }]
    if {[llength $readers] == 1 && [[lindex $readers 0] getMTerm] ne "NULL"
            && [[[lindex $readers 0] getMTerm] getName] eq "D"} {
        fail "$text, on a first stage"
        continue
    }
    pass $text
    incr chained [llength $chain]
}
# Chains of blocks end at their own scan_out ports
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![string match scan_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set ports [concat {*}[lmap reached [through_buffers [$iterm getNet]] { lmap port [$reached getBTerms] { $port getName } }]]
        if {[llength $ports] != 1 || ![string match scan_out* [lindex $ports 0]]} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] reaches $ports"
        } else {
            incr block_chains
        }
    }
}
if {[info exists block_chains]} {
    pass "$block_chains chains of blocks end at scan_out ports"
}

foreach name $used_flops {
    if {![dict get $scan_flops $name]} {
        fail "the spare flop $name, which the mapping table uses, is on no chain"
    } else {
        pass "the spare flop $name, which the mapping table uses, is on [dict get $used_on $name]"
    }
}

set loose [llength [lsearch -all [dict values $scan_flops] 0]]
if {$loose} {
    fail "$loose scan flops are in no chain"
} elseif {!$chained} {
    fail "no scan chain"
} else {
    pass "all $chained scan flops are in chains"
}
if {[llength $spare_flops] && ![llength $chained_spares]} {
    pass "[llength $spare_flops] [expr {[llength $used_spares] ? "unused " : ""}]spare flops (spare_*) are in no chain"
}

if {$failures} {
    puts "check: $failures failures"
    exit 1
}
puts "check: PASS"
