# Placed timing and size at the slow corner

source flow/scripts/open.tcl
set block [ord::get_db_block]
set mode $env(MODE)
set reports $results/reports/$mode
file mkdir $reports
estimate_parasitics -placement

# Worst paths of every group, then the limits
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
set wns [worst_slack -max]
set tns [total_negative_slack -max]

# Loop paths that the level names, one report each
source flow/$level/report.tcl
set loop_slacks {}
foreach {name registers} $loops {
    set pins [get_pins -of_objects $registers -filter "direction == input && name == D"]
    if {![llength $pins]} {
        error "report: no registers for $name"
    }
    set paths [find_timing_paths -from $registers -to $pins -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        error "report: no loop path for $name"
    }
    set slack [get_property [lindex $paths 0] slack]
    lappend loop_slacks $name $slack
    report_checks -from $registers -to $pins -path_delay max -fields {slew cap fanout} -digits 3 >> $reports/loops.rpt
}

# Size by the specification's definition: the level's own placed cells without fill, over the core less the
# footprints of its macros and of the hard blockages that close part of it
set cells 0
set area 0.0
set core [$block getCoreArea]
set free_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        set free_area [expr {$free_area - [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set inst_area [expr {[ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
    if {[$master isBlock]} {
        set free_area [expr {$free_area - $inst_area}]
    } elseif {![$master isFiller] && [$inst isPlaced]} {
        incr cells
        set area [expr {$area + $inst_area}]
    }
}
set utilization [expr {100.0 * $area / $free_area}]

set summary [open $reports/summary.txt w]
puts $summary [format "stage placed\nmode $mode\nwns_ns %.3f\ntns_ns %.3f\ncells %d\ncell_area_um2 %.0f\nfree_core_area_um2 %.0f\nutilization_pct %.1f" \
    $wns $tns $cells $area $free_area $utilization]
foreach {name slack} $loop_slacks {
    puts $summary [format "loop_slack_ns %s %.3f" [string map {" " _} $name] $slack]
}
close $summary
puts [format "flow: $mode WNS %.3f ns, TNS %.3f ns, %d cells, %.0f um2, utilization %.1f%%" $wns $tns $cells $area $utilization]
foreach {name slack} $loop_slacks {
    puts [format "flow: %s loop slack %.3f ns" $name $slack]
}
