# Fill, layout files and parasitics

set ::clock_tree_built 1
source flow/scripts/corners.tcl
source flow/$level/route.tcl
set block [ord::get_db_block]

# Fill the rows with plain filler cells, since decap cells break the kit's Metal1 spacing rule
filler_placement $fill_cells
global_connect
check_placement

# Write the layout before extraction, which drops the router's patches
write_db $env(OUT_DB)
write_def $results/final.def
write_verilog -remove_cells $fill_cells $results/final.v

# Extract with the kit's nominal rules, then write the slow and fast corners' copies with the
# capacitance scaled by the spread of the kit's other rule sets
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $env(RCX_RULES)
write_spef $results/final.spef
set source [open $results/final.spef]
set text [read $source]
close $source
if {![string match "*\n\*C_UNIT 1 PF*" $text]} {
    error "finish: no capacitance unit of 1 PF in $results/final.spef"
}
foreach {corner scale} {slow 1.12 fast 0.88} {
    set copy [open $results/final.$corner.spef w]
    puts -nonewline $copy [string map [list "\n*C_UNIT 1 PF" "\n*C_UNIT $scale PF"] $text]
    close $copy
}
puts "flow: $level routed layout, netlist and parasitics written"
