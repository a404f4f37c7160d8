# Zizania-DPP tile constraints

source /opt/signoff/sdc.tcl

# Compute clock
if {![info exists clk_adc_period]} {
    set clk_adc_period 7.142
}
create_clock -name clk_adc -period $clk_adc_period [get_ports clk_adc]
set_clock_uncertainty -setup 0.21 [get_clocks clk_adc]
set_clock_uncertainty -hold 0.05 [get_clocks clk_adc]

# Scan control
if {[info exists scan_state]} {
    # Hold scan_en and scan_mode at the mode's value: 0 in func, 1 in shift. The flow's own run leaves them free.
    set_case_analysis $scan_state [get_ports {scan_en scan_mode}]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set clock_and_reset [get_ports {clk_adc rst_adc_n}]
set data_inputs [get_ports {smp_* cal_* nw_* ne_* scan_en scan_mode scan_in*}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_and_reset
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_load 0.010 [all_outputs]

# Port budgets, half a cycle each way since both sides register
set outside [at_mean_arrival clk_adc]
set half [expr {0.5 * $clk_adc_period}]
set inputs [concat [get_ports rst_adc_n] $data_inputs]
set_input_delay {*}$outside -max $half $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max $half [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
