# Pin placement

source flow/scripts/open.tcl

# Place the level's pins by its own plan
set block [ord::get_db_block]
set port_names [lmap bterm [$block getBTerms] {$bterm getName}]
source flow/$level/pins.tcl

# Refuse a port that the plan left out
set missing [lmap bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { $bterm getName } else { continue }
}]
if {[llength $missing]} {
    error "pins: no place for [llength $missing] ports: [lrange $missing 0 9]"
}
puts "flow: [llength $port_names] pins placed"

write_db $env(OUT_DB)
