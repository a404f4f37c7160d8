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
        utilization {56.0 60.0}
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
}
set target [dict get $targets $level]

# Read the placed design and the flow's settings
foreach lef $env(LEF_FILES) {
    read_lef $lef
}
read_def $env(DEF)
source flow/$level/settings.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

# Outline and utilization
set width [microns [$die dx]]
lassign [dict get $target width] least most
if {$width < $least || $width > $most} {
    fail [format "die width %.2f um, target %.0f to %.0f" $width $least $most]
} else {
    pass [format "die width %.2f um" $width]
}
set area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock]} {
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set percent [expr {100.0 * $area / ([microns [$core dx]] * [microns [$core dy]])}]
lassign [dict get $target utilization] least most
if {$unplaced} {
    fail "$unplaced cells are not placed"
}
if {$percent < $least || $percent > $most} {
    fail [format "utilization %.1f%%, target %.0f to %.0f%%" $percent $least $most]
} else {
    pass [format "utilization %.1f%% (placed cells without fill over the core)" $percent]
}
if {abs(100.0 * $utilization - ($least + $most) / 2) > 0.01} {
    fail "the flow aims at [expr {100.0 * $utilization}]% utilization"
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

# Nets reached from a net through buffers and inverters, which repair may put into a chain
proc through_buffers {net} {
    set reached [list $net]
    for {set i 0} {$i < [llength $reached]} {incr i} {
        foreach iterm [[lindex $reached $i] getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [regexp {_(buf|inv)_\d+$} [$master getName]]} {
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

set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        dict set scan_flops [$inst getName] 0
    }
}
set chained 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        continue
    }
    set net [$bterm getNet]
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
        if {[llength $next] != 1 || [dict get $scan_flops [[lindex $next 0] getName]]} {
            break
        }
        set next [lindex $next 0]
        dict set scan_flops [$next getName] 1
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
set loose [llength [lsearch -all [dict values $scan_flops] 0]]
if {$loose} {
    fail "$loose scan flops are in no chain"
} elseif {!$chained} {
    fail "no scan chain"
} else {
    pass "all $chained scan flops are in chains"
}

if {$failures} {
    puts "check: $failures failures"
    exit 1
}
puts "check: PASS"
