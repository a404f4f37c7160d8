# Worst setup and hold paths into the control band's registers, and through the fix's nets

set ::clock_tree_built 1
source flow/scripts/corners.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $results/final.$corner.spef
}
set reports $env(PATH_REPORTS)
file mkdir $reports

# Registers of the APB registers, frame control and calibration-table control, spares included
set band [get_cells -quiet {u_regs.* u_frame_ctrl.* u_cal_table.* spare_g0_* spare_g1_* spare_g2_*} -filter "is_sequential"]
set band_pins [get_pins -of_objects $band -filter "direction == input"]
report_checks -path_delay max -scene slow -to $band_pins -group_path_count 10 -endpoint_path_count 1 \
    -format end > $reports/band_setup.rpt
report_checks -path_delay max -scene slow -to $band_pins -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $reports/band_setup_paths.rpt
report_checks -path_delay min -scene fast -to $band_pins -group_path_count 10 -endpoint_path_count 1 \
    -format end > $reports/band_hold.rpt

# Worst slack of the paths that a selection names, from the clocked groups only
proc worst {delay scene args} {
    set slack 1e9
    foreach path [find_timing_paths -path_delay $delay -scene $scene {*}$args -group_path_count 1] {
        if {[get_property $path slack] < $slack && [get_property [get_property $path endpoint_clock] name] ne ""} {
            set slack [get_property $path slack]
        }
    }
    return $slack
}
puts "flow: control band setup [format %.3f [worst max slow -to $band_pins]] ns,\
    hold [format %.3f [worst min fast -to $band_pins]] ns at the fast corner"

# Paths through each net that the fix made
set block [ord::get_db_block]
set through [open $reports/fix_nets.txt w]
foreach net [$block getNets] {
    if {![string match eco2_* [$net getName]]} {
        continue
    }
    set pins [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == output"]
    if {![llength $pins]} {
        continue
    }
    set setup [worst max slow -through $pins]
    set hold [worst min fast -through $pins]
    puts $through [format "%-24s setup %7.3f  hold %7.3f" [$net getName] $setup $hold]
}
close $through
