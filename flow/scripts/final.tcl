# Routed timing and limits of one mode

set ::clock_tree_built 1
source flow/scripts/corners.tcl
set block [ord::get_db_block]
set mode $env(MODE)
set reports $results/reports/final/$mode
file mkdir $reports
foreach corner {slow fast} {
    read_spef -corner $corner $results/final.$corner.spef
}

# Setup at the slow corner, hold at both
report_checks -path_delay max -scene slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/setup.rpt
foreach corner {slow fast} {
    report_checks -path_delay min -scene $corner -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $reports/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
report_clock_skew -setup -digits 3 > $reports/skew.rpt
report_clock_skew -hold -digits 3 >> $reports/skew.rpt
set wns [worst_slack -max -scene slow]
set tns [total_negative_slack -max -scene slow]
set hold_slow [worst_slack -min -scene slow]
set hold_fast [worst_slack -min -scene fast]

# Setup with each set of inputs that the level above ties off held at 0, and the registers behind them where the
# level names them
source flow/$level/route.tcl
set tied_slacks {}
if {![info exists tied_registers]} {
    set tied_registers {}
}
foreach ports $tied_inputs registers $tied_registers {
    set_case_analysis 0 [get_ports $ports]
    set held {}
    if {[llength $registers]} {
        set held [get_pins -of_objects [get_cells $registers] -filter "name == Q"]
        set_case_analysis 0 $held
    }
    lappend tied_slacks [lindex $ports 0] [worst_slack -max -scene slow]
    if {[llength $held]} {
        unset_case_analysis $held
    }
    unset_case_analysis [get_ports $ports]
}

# Lead of the early clock branches over the registers around them
source flow/$level/cts.tcl
source flow/scripts/early.tcl
set early_leads {}
set wanted_leads {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $early_masters} {
        continue
    }
    set sinks [lmap pin_name $early_pins {
        set iterm [$inst findITerm $pin_name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { set iterm } else { continue }
    }]
    lappend early_leads [$inst getName] [lead $sinks [neighbours [$inst getName]]]
}

dict for {name group} [latency_groups] {
    lassign $group iterm want
    lappend early_leads $name [lead [list $iterm] [neighbours $name]]
    dict set wanted_leads $name $want
}

# Loop paths that the level names
source flow/$level/report.tcl
set loop_slacks {}
foreach {name registers} $loops {
    set pins [get_pins -of_objects $registers -filter "direction == input && name == D"]
    set paths [find_timing_paths -from $registers -to $pins -path_delay max -scene slow -group_path_count 1]
    if {![llength $paths]} {
        error "final: no loop path for $name"
    }
    lappend loop_slacks $name [get_property [lindex $paths 0] slack]
}

# Count the limit violations from the report
set report [open $reports/limits.rpt]
set limit_violations [regexp -all -line {\(VIOLATED\)} [read $report]]
close $report

# Count cells and area without fill, and the routed wire
set cells 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock]} {
        continue
    }
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set summary [open $reports/summary.txt w]
puts $summary [format "stage routed\nmode %s\nwns_ns %.3f\ntns_ns %.3f\nhold_slow_ns %.3f\nhold_fast_ns %.3f\nlimit_violations %d\ncells %d\ncell_area_um2 %.0f" \
    $mode $wns $tns $hold_slow $hold_fast $limit_violations $cells $area]
foreach {name slack} $loop_slacks {
    puts $summary [format "loop_slack_ns %s %.3f" [string map {" " _} $name] $slack]
}
foreach {ports slack} $tied_slacks {
    puts $summary [format "tied_wns_ns %s %.3f" $ports $slack]
}
foreach {name ahead} $early_leads {
    puts $summary [format "early_lead_ns %s %.3f" $name $ahead]
}
close $summary
puts [format "flow: routed %s, setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns slow, %.3f ns fast, %d limit violations" \
    $mode $wns $tns $hold_slow $hold_fast $limit_violations]
foreach {name slack} $loop_slacks {
    puts [format "flow: %s loop slack %.3f ns" $name $slack]
}
foreach {ports slack} $tied_slacks {
    puts [format "flow: setup WNS %.3f ns with %s tied" $slack $ports]
}
foreach {name ahead} $early_leads {
    if {[dict exists $wanted_leads $name]} {
        puts [format "flow: %s clock pin %.3f ns ahead of the registers facing it, %.3f ns wanted" $name $ahead \
            [dict get $wanted_leads $name]]
    } else {
        puts [format "flow: %s clock %.3f ns ahead of its registers, %.1f to %.1f planned" $name $ahead {*}$early_lead]
    }
}
