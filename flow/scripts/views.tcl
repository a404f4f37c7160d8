# Views of a hardened level for the level above

source flow/scripts/open.tcl
estimate_parasitics -placement

# Write the abstract, with every layer that the level uses blocked over its die
write_abstract_lef -bloat_occupied_layers $results/$level.lef

# Write the timing view of the corner that this session holds
write_timing_model -library_name ${level}_$env(CORNER) $results/$level.$env(CORNER).lib
puts "flow: $level views written for the $env(CORNER) corner"
