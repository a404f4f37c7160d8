# Checks, layout files and parasitics of the fixed top

set ::clock_tree_built 1
source flow/scripts/corners.tcl
source flow/$level/route.tcl
set block [ord::get_db_block]

# Protect the spares again, which a DEF doesn't carry
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[regexp {^spare_g[0-9]+_(lo|hi)$} [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# Check the whole layout's wiring and antennas, since the fix's wires ran against held shapes only
check_placement
detailed_route -check_only -output_drc $results/reports/eco2_check.rpt
set report [open $results/reports/eco2_check.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
set antennas [check_antennas -report_file $results/reports/eco2_antenna_final.rpt]
puts "flow: the fixed top has $markers markers and $antennas antenna violations"
if {$markers || $antennas} {
    error "eco2: $markers markers and $antennas antenna violations, see $results/reports"
}

write_db $env(OUT_DB)
write_def $results/final.def
write_verilog -remove_cells $fill_cells $results/final.v

# Extract as the flow's finish stage does
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $env(RCX_RULES)
write_spef $results/final.spef
set source [open $results/final.spef]
set text [read $source]
close $source
if {![string match "*\n\*C_UNIT 1 PF*" $text]} {
    error "eco2: no capacitance unit of 1 PF in $results/final.spef"
}
foreach {corner scale} {slow 1.12 fast 0.88} {
    set copy [open $results/final.$corner.spef w]
    puts -nonewline $copy [string map [list "\n*C_UNIT 1 PF" "\n*C_UNIT $scale PF"] $text]
    close $copy
}
puts "flow: $level revision 1.2 layout, netlist and parasitics written"
