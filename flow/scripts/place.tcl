# Global placement

source flow/scripts/open.tcl
source flow/$level/place.tcl

# Place for timing, with ports timed against the clock tree to come
if {![info exists place_options]} {
    set place_options {}
}
global_placement -timing_driven -virtual_cts {*}$place_options -density $place_density -random_seed $place_seed
puts "flow: global placement at density $place_density"

write_db $env(OUT_DB)
