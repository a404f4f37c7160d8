# Clock tree

source flow/scripts/corners.tcl
source flow/$level/cts.tcl
set block [ord::get_db_block]
estimate_parasitics -placement

# Build the tree with leaves of at most eight registers, the library's fanout limit
clock_tree_synthesis -buf_list $cts_buffers -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew \
    -apply_ndr $cts_ndr

# Time the ports against the tree from here on
set ::clock_tree_built 1
source $env(FLOW_SDC)
detailed_placement
check_placement

# Report the tree at both corners
estimate_parasitics -placement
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
