# Power grid

source flow/scripts/open.tcl

# Join every cell's supply pins to the level's nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name Core -power VDD -ground VSS

# Lay out the level's grid and check that it reaches every supply pin
set block [ord::get_db_block]
source flow/$level/grid.tcl
global_connect
pdngen
foreach net $supply_nets {
    check_power_grid -net $net -floorplanning
}

write_db $env(OUT_DB)
