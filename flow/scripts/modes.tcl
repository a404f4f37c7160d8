# Modes of the tied inputs

# Time each state in which the level above ties inputs as a mode of its own at the slow corner, beside the level's
# own, so that every repair sees all of them at once
set_mode func
read_sdc $env(FLOW_SDC)
foreach {name ports} $tied_modes {
    set_mode $name
    read_sdc $env(FLOW_SDC)
    set_case_analysis 0 [get_ports $ports]
    define_scene slow_$name -mode $name -liberty $env(LIBS_slow)
}
set_mode func

proc report_tied_modes {stage} {
    foreach {name ports} $::tied_modes {
        puts [format "flow: %s with %s tied, setup WNS %.3f ns" $stage $name [worst_slack -max -scene slow_$name]]
    }
}
