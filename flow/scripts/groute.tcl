# Global route

set ::clock_tree_built 1
source flow/scripts/corners.tcl
source flow/scripts/early.tcl
source flow/$level/cts.tcl
source flow/$level/route.tcl
set block [ord::get_db_block]
if {[info exists tied_modes]} {
    source flow/scripts/modes.tcl
}

# Put a diode beside every input pin of a hardened block and beside every gate that such a block drives, since
# the block's abstract stands for gates that the antenna checks of this level can't see
if {[llength $protected_masters]} {
    set diode_master [[ord::get_db] findMaster $antenna_cell]
    set diode_pin [lindex [lmap mterm [$diode_master getMTerms] { if {[$mterm getSigType] eq "SIGNAL"} { $mterm getName } else { continue } }] 0]
    set diodes 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $protected_masters} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            if {[$iterm isInputSignal]} {
                set gates [list $iterm]
            } else {
                set gates [lmap load [$net getITerms] {
                    if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} { set load } else { continue }
                }]
            }
            foreach gate $gates {
                lassign [$gate getAvgXY] found x y
                set diode [odb::dbInst_create $block $diode_master "block_antenna_$diodes"]
                [$diode findITerm $diode_pin] connect $net
                $diode setLocation $x $y
                $diode setPlacementStatus PLACED
                incr diodes
            }
        }
    }
    global_connect
    detailed_placement
    check_placement
    puts "flow: $diodes diodes beside the pins of $protected_masters and the gates they drive"
}

# Take capacity off the crowded lower layers, and route the clock on its own layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
file delete $results/reports/congestion.rpt
global_route -congestion_report_file $results/reports/congestion.rpt -verbose

# Refuse a route with overflow, which the router writes to the congestion report edge by edge
set overflow 0
if {[file exists $results/reports/congestion.rpt]} {
    set report [open $results/reports/congestion.rpt]
    set overflow [regexp -all -line {^violation type} [read $report]]
    close $report
}
puts "flow: global route overflows on $overflow gcell edges"
if {$overflow} {
    error "groute: $overflow gcell edges overflow, see $results/reports/congestion.rpt"
}

# Repair antennas on the routes with diodes, which reroutes the nets that got them
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas -report_file $results/reports/antenna_groute.rpt

# Choose the two cells of each early clock branch again on the routes, where the lead has moved by up to 0.3 ns
# from the placement's estimate, and keep the pair that brings it nearest the middle of its range
estimate_parasitics -global_routing
global_route -start_incremental
set want [expr {([lindex $early_lead 0] + [lindex $early_lead 1]) / 2}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $early_masters} {
        continue
    }
    set sinks [lmap pin_name $early_pins {
        set iterm [$inst findITerm $pin_name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { set iterm } else { continue }
    }]
    set neighbours [neighbours [$inst getName]]
    set near_pins [lindex [lmap term [[[lindex $sinks 0] getNet] getITerms] { if {[$term isOutputSignal]} { $term getInst } else { continue } }] 0]
    set near_tap [lindex [lmap term [[[$near_pins findITerm A] getNet] getITerms] { if {[$term isOutputSignal]} { $term getInst } else { continue } }] 0]
    set before [lead $sinks $neighbours]
    set best {}
    foreach tap_cell $early_tap_buffers {
        foreach pins_cell $early_pin_cells {
            $near_tap swapMaster [[ord::get_db] findMaster $tap_cell]
            $near_pins swapMaster [[ord::get_db] findMaster $pins_cell]
            estimate_parasitics -global_routing
            set ahead [lead $sinks $neighbours]
            if {![llength $best] || abs($ahead - $want) < abs([lindex $best 0] - $want)} {
                set best [list $ahead $tap_cell $pins_cell]
            }
        }
    }
    lassign $best ahead tap_cell pins_cell
    $near_tap swapMaster [[ord::get_db] findMaster $tap_cell]
    $near_pins swapMaster [[ord::get_db] findMaster $pins_cell]
    puts [format "flow: %s clock %.3f ns ahead on the routes, %.3f ns with %s and %s" [$inst getName] $before $ahead \
        $tap_cell $pins_cell]
    if {$ahead < [lindex $early_lead 0] || $ahead > [lindex $early_lead 1]} {
        error [format "groute: %s leads its registers by %.3f ns, outside %.1f to %.1f ns" [$inst getName] $ahead {*}$early_lead]
    }
}

# Choose the cell in front of each hardened block's clock pin again on the routes
dict for {name group} [latency_groups] {
    lassign $group iterm want
    set neighbours [latency_neighbours $name]
    set cell_inst [lindex [lmap term [[$iterm getNet] getITerms] { if {[$term isOutputSignal]} { $term getInst } else { continue } }] 0]
    if {[[$cell_inst getMaster] getName] ni $latency_cells} {
        error "groute: the clock pin of $name has no cell of its own"
    }
    set before [lead [list $iterm] $neighbours]
    set best {}
    foreach cell $latency_cells {
        $cell_inst swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -global_routing
        set ahead [lead [list $iterm] $neighbours]
        if {![llength $best] || abs($ahead - $want) < abs([lindex $best 0] - $want)} {
            set best [list $ahead $cell]
        }
    }
    lassign $best ahead cell
    $cell_inst swapMaster [[ord::get_db] findMaster $cell]
    puts [format "flow: %s clock pin %.3f ns ahead of the registers facing it on the routes, %.3f ns behind %s, %.3f ns wanted" \
        $name $before $ahead $cell $want]
}

# Repair timing on the routes, with the level's bounds into hardened blocks as flat timing sees them, and route
# the cells that the repair and sizing changed
foreach {from to master limit} $block_bounds {
    set_max_delay [expr {$limit - [block_latency $master]}] -ignore_clock_latency -from [get_ports $from] -to [get_pins $to]
}
estimate_parasitics -global_routing
repair_timing -setup_margin 0 -hold_margin $route_hold_margin
detailed_placement
check_placement
global_route -end_incremental

# Time the global routes
estimate_parasitics -global_routing
foreach corner {slow fast} {
    puts [format "flow: global route at %s, setup WNS %.3f ns, hold WNS %.3f ns" $corner \
        [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
if {[info exists tied_modes]} {
    report_tied_modes "global route"
}

write_db $env(OUT_DB)
