# Open a level for one stage

set level $env(LEVEL)
set results $env(RESULTS)

# Read the checkpoint, or the kit's views and the netlist
if {[file extension $env(IN_DB)] eq ".odb"} {
    read_db $env(IN_DB)
} else {
    foreach lef $env(LEF_FILES) {
        read_lef $lef
    }
    read_verilog $env(IN_DB)
}
foreach lib $env(LIBS) {
    read_liberty $lib
}
if {[file extension $env(IN_DB)] ne ".odb"} {
    link_design $level
}

# Read the kit facts, the constraints and the wire models
source flow/kit.tcl
read_sdc $env(FLOW_SDC)
source $env(RC_SETTINGS)
if {$env(PNR_HOOK) ne ""} {
    source $env(PNR_HOOK)
}

# Read the level's settings, and route signals on its own layers once tracks are laid
source flow/$level/settings.tcl
if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal [join $signal_layers -]
}
