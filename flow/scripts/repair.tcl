# Timing repair behind the clock tree

# Time the ports against the tree, so that their budgets follow it
set ::clock_tree_built 1
source flow/scripts/corners.tcl
source flow/$level/route.tcl
set block [ord::get_db_block]
if {[info exists tied_modes]} {
    source flow/scripts/modes.tcl
}
estimate_parasitics -placement

# Hold the level's own bounds into hardened blocks to what flat timing sees: a block's view folds its clock
# latency into the setup at its pins, which a bound that ignores clock latency then leaves out
source flow/scripts/early.tcl
foreach {from to master limit} $block_bounds {
    set_max_delay [expr {$limit - [block_latency $master]}] -ignore_clock_latency -from [get_ports $from] -to [get_pins $to]
}

# Take out the buffer trees of the nets that the level names, so that the repair below builds them again on the
# placed clock tree
if {[info exists rebuffer_nets]} {
    set tree_buffers {}
    foreach name $rebuffer_nets {
        set nets [list [[$block findBTerm $name] getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
                    lappend tree_buffers [$inst getName]
                    lappend nets [[$inst findITerm X] getNet]
                }
            }
        }
    }
    # Remove only a list that holds names: with none, remove_buffers takes out every buffer
    if {[llength $tree_buffers]} {
        remove_buffers [get_cells $tree_buffers]
    }
    puts "flow: [llength $tree_buffers] buffers taken off $rebuffer_nets"
    estimate_parasitics -placement
}

# Mend limits, then setup with a margin for the wires to come
repair_design
repair_timing -setup -setup_margin $setup_margin

# Repair setup again with each set of inputs that the level above ties off held at 0, where these are no modes
if {[info exists tied_modes]} {
    report_tied_modes "after repair"
} else {
    foreach ports $tied_inputs {
        set_case_analysis 0 [get_ports $ports]
        repair_timing -setup -setup_margin $setup_margin
        puts [format "flow: with %s tied, setup WNS %.3f ns" $ports [worst_slack -max -scene slow]]
        unset_case_analysis [get_ports $ports]
    }
}

# Give setup slack beyond the level's recovery margin back as smaller cells where its settings ask for it
if {[info exists recover_margin]} {
    # Keep the buffers on the ports out of the recovery where the level asks for it, since sign-off wants a
    # buffer between each port and its logic
    set port_buffers {}
    if {[info exists recover_keep_ports]} {
        foreach bterm [$block getBTerms] {
            set net [$bterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
                    lappend port_buffers $inst
                }
            }
        }
        foreach inst $port_buffers {
            $inst setDoNotTouch 1
        }
        puts "flow: [llength $port_buffers] port buffers kept out of the recovery"
    }
    for {set pass 1} {$pass <= $recover_passes} {incr pass} {
        repair_timing -recover_power 100 -setup_margin $recover_margin
        puts [format "flow: after power recovery pass %d, setup WNS %.3f ns" $pass [worst_slack -max -scene slow]]
    }
    foreach inst $port_buffers {
        $inst setDoNotTouch 0
    }
    if {[info exists tied_modes]} {
        report_tied_modes "after power recovery"
    }
}

# Repair hold at both corners, then legalize
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Report where the repair left setup and hold
estimate_parasitics -placement
foreach corner {slow fast} {
    puts [format "flow: after repair at %s, setup WNS %.3f ns, hold WNS %.3f ns" $corner \
        [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}

write_db $env(OUT_DB)
