# Modes of the tied inputs

# Time each state in which the level above ties inputs as a mode of its own at the slow corner, beside the level's
# own, so that every repair sees all of them at once. Each mode holds its tied inputs, the level's held inputs and
# the registers behind the tied inputs at 0.
set_mode func
read_sdc $env(FLOW_SDC)
foreach name $tied_modes ports $tied_inputs registers $tied_registers {
    set_mode $name
    read_sdc $env(FLOW_SDC)
    set_case_analysis 0 [get_ports [concat $ports $tied_modes_hold]]
    set held [get_pins -of_objects [get_cells $registers] -filter "name == Q"]
    if {![llength $held]} {
        error "modes: no registers $registers to hold in mode $name"
    }
    set_case_analysis 0 $held
    define_scene slow_$name -mode $name -liberty $env(LIBS_slow)
    puts "flow: mode $name holds [llength $held] registers at 0"
}
set_mode func

proc report_tied_modes {stage} {
    foreach name $::tied_modes {
        puts [format "flow: %s with %s tied, setup WNS %.3f ns" $stage $name [worst_slack -max -scene slow_$name]]
    }
}
