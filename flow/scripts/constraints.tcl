# Constraints of one mode from a routed level

set level $env(LEVEL)
set mode $env(MODE)
read_db $env(IN_DB)
foreach lib $env(LIBS) {
    read_liberty $lib
}
read_spef $env(SPEF)

# Read the mode's constraints behind the tree, so that port budgets name their reference register
set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)

# Write them resolved, with no script of the flow left to source
write_sdc -digits 4 $env(OUT_SDC)
puts "flow: $level $mode constraints written from the routed layout"
