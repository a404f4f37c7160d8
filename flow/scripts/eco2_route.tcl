# Route the fix's nets around every other net held as special wiring

foreach lef $env(LEF_FILES) {
    read_lef $lef
}
read_def $env(IN_DEF)
source flow/kit.tcl
source flow/dpp_top/settings.tcl
source flow/dpp_top/route.tcl
set block [ord::get_db_block]

# Route only the nets that the fix changed, which are the only regular nets in the scratch design
set changed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
        incr changed
    }
}
puts "flow: $changed nets to route, every other net held"

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal [join $signal_layers -]
global_route -congestion_report_file $env(RESULTS)/reports/eco2_congestion.rpt -verbose
detailed_route -output_drc $env(RESULTS)/reports/eco2_route_drc.rpt -or_seed $route_seed -verbose 1

# Count what the router left, markers and antennas
detailed_route -check_only -output_drc $env(RESULTS)/reports/eco2_route_check.rpt
set report [open $env(RESULTS)/reports/eco2_route_check.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
set antennas [check_antennas -report_file $env(RESULTS)/reports/eco2_antenna.rpt]
puts "flow: the fix's route left $markers markers and $antennas antenna violations"
write_def $env(OUT_DEF)
