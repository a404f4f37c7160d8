# Clock tree

source flow/scripts/corners.tcl
source flow/scripts/early.tcl
source flow/$level/cts.tcl
set block [ord::get_db_block]
estimate_parasitics -placement

# Take the clock pins that belong on an early branch off their nets until the tree stands
set early_sinks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $early_masters} {
        continue
    }
    foreach pin_name $early_pins {
        set iterm [$inst findITerm $pin_name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            dict lappend early_sinks [$inst getName] $iterm
            $iterm disconnect
        }
    }
}

# Move each clock gate that the level names to the middle of its registers, so that the branch behind it stays
# short and stops with it
if {[info exists cts_gates_at_sinks]} {
    set moved 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $cts_gates_at_sinks} {
            continue
        }
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            incr moved
        }
    }
    detailed_placement
    check_placement
    puts "flow: $moved clock gates moved to their registers"
    estimate_parasitics -placement
}

# Build the tree with leaves of at most eight registers, the library's fanout limit, and with the level's own
# leaf cells where its settings give them
if {![info exists cts_options]} {
    set cts_options {}
}
clock_tree_synthesis -buf_list $cts_buffers -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew \
    -apply_ndr $cts_ndr {*}$cts_options
estimate_parasitics -placement

# Hang the early pins on a buffer beside them, driven from a buffer beside the driver of a net of the tree, so
# that the tree itself takes on no more than one input pin
proc hang {sinks tap location tap_cell} {
    global early_buffer
    foreach iterm $sinks {
        $iterm connect $tap
    }
    set near_pins [insert_buffer -buffer_cell $early_buffer -load_pins [lmap iterm $sinks { timer_pin $iterm }] \
        -location $location -buffer_name early_clock -net_name early_clock]
    set near_tap [insert_buffer -buffer_cell $tap_cell -load_pins [get_pins -of_objects $near_pins -filter "name == A"] \
        -location [tap_location $tap] -buffer_name early_clock -net_name early_clock]
    estimate_parasitics -placement
    lmap buffer [list $near_tap $near_pins] { [ord::get_db_block] findInst [get_full_name $buffer] }
}

proc tap_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
}

proc unhang {sinks buffers} {
    foreach iterm $sinks {
        $iterm disconnect
    }
    foreach buffer $buffers {
        set net [[$buffer findITerm X] getNet]
        foreach iterm [$buffer getITerms] {
            $iterm disconnect
        }
        odb::dbInst_destroy $buffer
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}

# Try each net of a group's branch and each size of the buffer beside it, and hang the group on the pair whose
# lead lies nearest the aim
proc place_group {group} {
    global early_tap_buffers
    dict with group {}
    global early_aim
    set best {}
    foreach tap $taps {
        foreach cell $early_tap_buffers {
            set buffers [hang $sinks $tap $location $cell]
            set ahead [lead $sinks $neighbours]
            if {![llength $best] || abs($ahead - $early_aim) < abs([lindex $best 0] - $early_aim)} {
                set best [list $ahead $tap $cell]
            }
            unhang $sinks $buffers
        }
    }
    lassign $best ahead tap cell
    hang $sinks $tap $location $cell
}

# Find the registers around each early group and the branch of the tree that reaches them
set early_groups {}
dict for {name sinks} $early_sinks {
    set neighbours [neighbours $name]

    # Find the middle of the early pins and the register nearest to it
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    set pin_x [expr {$sum_x / [llength $sinks]}]
    set pin_y [expr {$sum_y / [llength $sinks]}]
    set location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]]
    set ranked [lmap pin $neighbours {
        lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
        list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $pin
    }]

    # Trace the tree back from that register to the clock port, through buffers alone
    set taps {}
    foreach item [lsort -real -index 0 $ranked] {
        set net [[[sta::sta_to_db_inst [[lindex $item 1] instance]] findITerm CLK] getNet]
        set path {}
        while {![llength [$net getBTerms]]} {
            set drivers [lmap term [$net getITerms] { if {[$term isOutputSignal]} { set term } else { continue } }]
            if {![llength $drivers] || [[[[lindex $drivers 0] getInst] getMaster] getName] ni $cts_buffers} {
                set path {}
                break
            }
            lappend path $net
            set net [[[[lindex $drivers 0] getInst] findITerm A] getNet]
        }
        if {[llength $path]} {
            set taps [concat [lrange $path 1 end] [list $net]]
            break
        }
    }
    if {![llength $taps]} {
        error "cts: no branch of plain buffers reaches the registers around $name"
    }

    dict set early_groups $name [dict create sinks $sinks neighbours $neighbours location $location taps $taps]
}

# Hang every group, then try again each that the others moved out of its range
dict for {name group} $early_groups {
    dict set early_groups $name buffers [place_group $group]
}
dict for {name group} $early_groups {
    set ahead [lead [dict get $group sinks] [dict get $group neighbours]]
    if {$ahead < [lindex $early_lead 0] || $ahead > [lindex $early_lead 1]} {
        unhang [dict get $group sinks] [dict get $group buffers]
        dict set early_groups $name buffers [place_group $group]
    }
}

# Put a cell in front of each hardened block's clock pin, the one that brings the block's port registers nearest
# the registers of this level that face them
dict for {name group} [latency_groups] {
    lassign $group iterm want
    set neighbours [latency_neighbours $name]
    set net [$iterm getNet]
    set best {}
    foreach cell $latency_cells {
        set buffer [insert_buffer -buffer_cell $cell -load_pins [timer_pin $iterm] -buffer_name latency_clock \
            -net_name latency_clock]
        estimate_parasitics -placement
        set ahead [lead [list $iterm] $neighbours]
        if {![llength $best] || abs($ahead - $want) < abs([lindex $best 0] - $want)} {
            set best [list $ahead $cell]
        }
        unhang [list $iterm] [list [$block findInst [get_full_name $buffer]]]
        $iterm connect $net
    }
    insert_buffer -buffer_cell [lindex $best 1] -load_pins [timer_pin $iterm] -buffer_name latency_clock \
        -net_name latency_clock
    puts [format "flow: %s clock pin behind %s, %.3f ns ahead of the registers facing it, %.3f ns wanted" $name \
        [lindex $best 1] [lindex $best 0] $want]
}

# Time the ports against the tree from here on
set ::clock_tree_built 1
source $env(FLOW_SDC)
detailed_placement
check_placement

# Report the lead of each early group; the global route stage sizes its cells again and holds it to the range
estimate_parasitics -placement
dict for {name group} $early_groups {
    set ahead [lead [dict get $group sinks] [dict get $group neighbours]]
    puts [format "flow: %s clock pins on %s, %.3f ns ahead of %d registers" $name \
        [lmap buffer [dict get $group buffers] { $buffer getName }] $ahead [llength [dict get $group neighbours]]]
}

# Report the tree at both corners
report_clock_skew -setup -digits 3 > $results/reports/cts_skew.rpt
report_clock_skew -hold -digits 3 >> $results/reports/cts_skew.rpt
report_clock_latency -digits 3 > $results/reports/cts_latency.rpt
foreach clock [all_clocks] {
    foreach corner {slow fast} {
        puts [format "flow: %s tree at %s, mean arrival %.3f ns" [get_name $clock] $corner \
            [mean_clock_arrival $clock $corner]]
    }
}

write_db $env(OUT_DB)
