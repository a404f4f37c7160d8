# Synthesis of one level

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out
set_thread_count $env(THREADS)

# Libraries at the slow corner, standard cells first for the units
foreach lib $env(LIB_SLOW) {
    read_liberty $lib
}
read_lef {*}$env(LEF_FILES)

# Map to plain flops, which the flow swaps for scan flops, and keep clock gates and hold cells out
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dlygate* sg13g2_sighold}

# Keep every register of the text, with its own polarity, so that scan swap and equivalence
# checking see the registers that the RTL names. A register that resets to 1 is still stored
# inverted, because the kit has no plain flop with a set.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL, with hardened blocks left as instances
foreach module $env(SYNTH_BLACKBOX) {
    read_rtl -blackbox $module
}
read_rtl -top $top {*}$env(SYNTH_SOURCES)
link_design

# Hold the instantiated clock gates, including those that are always enabled
set gates {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
        lappend gates $cell
    }
}
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "synth: [llength $gates] clock gates held"

# Constraints of the flow
read_sdc -read_dir /opt/signoff -read_dir [file dirname $env(SYNTH_SDC)] $env(SYNTH_SDC)

# Map
synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages

# Write the netlist and reports
write_netlist $out/netlist.v
write_register_record $out/registers.tsv
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_results
