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
# A timing view of the tile leaves the drivers out, since the top's own cells drive its pins and a
# driver from the slow library would stand in every arc of every corner's view.
set data_inputs [get_ports {smp_* cal_* nw_* ne_* scan_en scan_mode scan_in*}]
if {![info exists timing_view]} {
    set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_adc rst_adc_n}]
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
}
set_load 0.010 [all_outputs]

# Port budgets: every tile port meets a register of the top or of the next tile on the same tree, and the
# exchange between two tiles is shared out as 3.9 ns outside an output and 3.4 ns outside an input
set outside [at_mean_arrival clk_adc]
if {![info exists input_budget]} {
    set input_budget 3.4
}
if {![info exists output_budget]} {
    set output_budget 3.9
}

# Reset from the top's synchronizer
set_input_delay {*}$outside -max $input_budget [get_ports rst_adc_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_adc_n]

# Samples and calibration on the north edge
set north [get_ports {smp_* cal_*}]
set_input_delay {*}$outside -max $input_budget $north
set_input_delay {*}$outside -min 0.0 $north

# Event exchange on the west and east edges
set exchange_in [get_ports {nw_* ne_*}]
set exchange_out [get_ports {xw_* xe_*}]
set_input_delay {*}$outside -max $input_budget $exchange_in
set_input_delay {*}$outside -min 0.0 $exchange_in
set_output_delay {*}$outside -max $output_budget $exchange_out
set_output_delay {*}$outside -min 0.0 $exchange_out

# Counted events to the bank on the south edge
set_output_delay {*}$outside -max $output_budget [get_ports cnt_*]
set_output_delay {*}$outside -min 0.0 [get_ports cnt_*]

# Scan ports on the west edge
set scan_in [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$outside -max $input_budget $scan_in
set_input_delay {*}$outside -min 0.0 $scan_in
set_output_delay {*}$outside -max $output_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
