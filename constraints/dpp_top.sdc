# Zizania-DPP top constraints

source /opt/signoff/sdc.tcl

# Compute and APB clocks
if {![info exists clk_adc_period]} {
    set clk_adc_period 7.142
}
if {![info exists apb_pclk_period]} {
    set apb_pclk_period 20.0
}
create_clock -name clk_adc -period $clk_adc_period [get_ports clk_adc]
create_clock -name apb_pclk -period $apb_pclk_period [get_ports apb_pclk]
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Scan control
if {[info exists scan_state]} {
    # Hold scan_en and scan_mode at the mode's value: 0 in func, 1 in shift.
    set_case_analysis $scan_state [get_ports {scan_en scan_mode}]
} else {
    # The flow's own run leaves both free, so that it repairs hold on the shift paths too. Both are static
    # while the clocks run, so their own paths get no setup repair. The reset pins' path through the
    # scan_mode select is still timed.
    set_false_path -setup -from [get_ports {scan_en scan_mode}]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_adc rst_adc_n apb_pclk apb_presetn}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {adc_* rdo_ready apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_en scan_mode scan_in*}]
set_load 0.020 [get_ports {rdo_data* rdo_valid rdo_last}]
set_load 0.010 [get_ports {apb_prdata* apb_pready apb_pslverr scan_out*}]

# ADC samples and frame marker on the north edge
set on_adc [at_mean_arrival clk_adc]
set_input_delay {*}$on_adc -max 2.5 [get_ports adc_*]
set_input_delay {*}$on_adc -min 0.0 [get_ports adc_*]

# Readout link on the south edge
set_input_delay {*}$on_adc -max 3.6 [get_ports rdo_ready]
set_input_delay {*}$on_adc -min 0.0 [get_ports rdo_ready]
set_output_delay {*}$on_adc -max 3.6 [get_ports {rdo_data* rdo_valid rdo_last}]
set_output_delay {*}$on_adc -min 0.0 [get_ports {rdo_data* rdo_valid rdo_last}]

# APB slave on the west edge
set on_apb [at_mean_arrival apb_pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$on_apb -max 9.0 $apb_inputs
set_input_delay {*}$on_apb -min 0.0 $apb_inputs
set_output_delay {*}$on_apb -max 9.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$on_apb -min 0.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Scan ports, a quarter of the period of their chain's clock; the last chain holds the APB flops
set chains [llength [get_ports scan_in*]]
set apb_chain [expr {$chains - 1}]
set adc_scan [get_ports [list scan_en scan_mode "scan_in\[[expr {$chains - 2}]:0\]"]]
set_input_delay {*}$on_adc -max [expr {0.25 * $clk_adc_period}] $adc_scan
set_input_delay {*}$on_adc -min 0.0 $adc_scan
set_input_delay {*}$on_apb -max [expr {0.25 * $apb_pclk_period}] [get_ports "scan_in\[$apb_chain\]"]
set_input_delay {*}$on_apb -min 0.0 [get_ports "scan_in\[$apb_chain\]"]
set_output_delay {*}$on_adc -max [expr {0.25 * $clk_adc_period}] [get_ports "scan_out\[[expr {$chains - 2}]:0\]"]
set_output_delay {*}$on_adc -min 0.0 [get_ports "scan_out\[[expr {$chains - 2}]:0\]"]
set_output_delay {*}$on_apb -max [expr {0.25 * $apb_pclk_period}] [get_ports "scan_out\[$apb_chain\]"]
set_output_delay {*}$on_apb -min 0.0 [get_ports "scan_out\[$apb_chain\]"]

# Crossings between the clocks
if {![info exists crossing_bound]} {
    set crossing_bound 7.0
}
# Bound every path between clk_adc and apb_pclk to one clk_adc period, and drop hold on them. Such a path is
# the request or acknowledge of the APB handshake into its two-flop synchronizer, a holding register that the
# request holds still, the response that the acknowledge holds still, or the clk_adc domain's synchronized reset.
# From release 1.5 that reset enters a two-flop synchronizer as the APB side's status. In the earlier releases it
# clears the status flops at once, and their outputs reach the slave's handshake registers unsynchronized.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks apb_pclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk_adc]
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk_adc]

# Asynchronous resets
# Bound each reset pin's assertion paths to one clk_adc period and drop hold on them: the pins assert
# asynchronously and release only through the reset synchronizers, except in shift, where scan_mode
# takes each domain's reset straight from its pin.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_adc_n apb_presetn}]
set_false_path -hold -from [get_ports {rst_adc_n apb_presetn}]
