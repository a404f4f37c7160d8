# Detailed route

set ::clock_tree_built 1
source flow/scripts/corners.tcl
source flow/$level/route.tcl

# Route on the global routes' guides; the router cures the antennas that remain
detailed_route -output_drc $results/reports/route_drc.rpt -or_seed $route_seed -verbose 1

# Count the markers and antenna violations that are left afresh
detailed_route -check_only -output_drc $results/reports/route_check.rpt
set report [open $results/reports/route_check.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
set antennas [check_antennas -report_file $results/reports/antenna_route.rpt]
puts "flow: detailed route left $markers markers and $antennas antenna violations"

write_db $env(OUT_DB)
