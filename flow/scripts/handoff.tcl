# Timing view and abstract of a routed level, one corner a session

set ::clock_tree_built 1
source flow/scripts/open.tcl
set corner $env(CORNER)
read_spef $env(SPEF)
file mkdir $env(VIEWS)

# Write the abstract from the first session, with every layer that the level uses blocked over its die
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $env(VIEWS)/$level.lef
}

# Write the timing view of the corner that this session holds
write_timing_model -library_name ${level}_$corner $env(VIEWS)/$level.$corner.lib
puts "flow: $level routed views written for the $corner corner"
