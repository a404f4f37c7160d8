# Global route

set ::clock_tree_built 1
source flow/scripts/corners.tcl
source flow/$level/route.tcl
set block [ord::get_db_block]

# Take capacity off the crowded lower layers, and route the clock on its own layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -congestion_report_file $results/reports/congestion.rpt -verbose

# Repair antennas on the routes with diodes, which reroutes the nets that got them
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas -report_file $results/reports/antenna_groute.rpt

# Time the global routes
estimate_parasitics -global_routing
foreach corner {slow fast} {
    puts [format "flow: global route at %s, setup WNS %.3f ns, hold WNS %.3f ns" $corner \
        [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}

write_db $env(OUT_DB)
