# Detailed placement

source flow/scripts/open.tcl
set block [ord::get_db_block]

# Put a buffer at each port, then buffer for slew, load and fanout, which also gives scan_en its tree
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Run the level's own repairs
if {[file exists flow/$level/detail.tcl]} {
    source flow/$level/detail.tcl
}

# Legalize
detailed_placement
improve_placement
check_placement

# Join new cells to the supplies and refuse any supply pin left open
global_connect
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    error "detail: $open_supplies supply pins are not connected"
}

# Refuse an endpoint that no constraint reaches
check_setup -unconstrained_endpoints > $results/reports/unconstrained.rpt
if {[file size $results/reports/unconstrained.rpt]} {
    error "detail: unconstrained endpoints, see $results/reports/unconstrained.rpt"
}

write_db $env(OUT_DB)
write_def $results/detail.def
write_verilog $results/detail.v
