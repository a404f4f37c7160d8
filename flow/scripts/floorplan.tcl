# Floorplan

source flow/scripts/open.tcl

# Measure the netlist and the room that its scan flops will take
set block [ord::get_db_block]
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[dict exists $scan_twins $name]} {
        set twin [[ord::get_db] findMaster [dict get $scan_twins $name]]
        set twin_area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
        set scan_growth [expr {$scan_growth + $twin_area - $area}]
    }
}
puts [format "flow: netlist cell area %.0f um2, scan flops add %.0f um2" $cell_area $scan_growth]

# Size the die and the core
source flow/$level/floorplan.tcl
initialize_floorplan -site $site -die_area $die_box -core_area $core_box

# Lay tracks on the cells' grid
foreach layer $track_layers {
    lassign [dict get $tracks $layer] x_offset x_pitch y_offset y_pitch
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

write_db $env(OUT_DB)
