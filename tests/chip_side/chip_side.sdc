# Chip side of one Zizania-DPP block

# Clocks at the block's pins
create_clock -name clk_adc -period $clk_adc_period [get_ports clk_adc]
create_clock -name apb_pclk -period $apb_pclk_period [get_ports apb_pclk]

# Clocks of the chip's registers that face the block
# Clock these as late as the block's own port registers, which the block's port budgets count from. Each is a
# virtual clock with the latency that the block's views give for its clock.
create_clock -name adc_side -period $clk_adc_period
create_clock -name apb_side -period $apb_pclk_period
set_clock_latency $adc_side_latency [get_clocks adc_side]
set_clock_latency $apb_side_latency [get_clocks apb_side]
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Scan control
# Hold scan_en and scan_mode at the mode's value: 0 in func, 1 in shift.
set_case_analysis $scan_state [get_ports {scan_en scan_mode}]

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

# Front-end samples
set_input_delay -clock adc_side -max 2.5 [get_ports adc_*]
set_input_delay -clock adc_side -min 0.0 [get_ports adc_*]

# Readout link to the serializer
set_input_delay -clock adc_side -max 3.6 [get_ports rdo_ready]
set_input_delay -clock adc_side -min 0.0 [get_ports rdo_ready]
set_output_delay -clock adc_side -max 3.6 [get_ports {rdo_data* rdo_valid rdo_last}]
set_output_delay -clock adc_side -min 0.0 [get_ports {rdo_data* rdo_valid rdo_last}]

# APB master
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay -clock apb_side -max 9.0 $apb_inputs
set_input_delay -clock apb_side -min 0.0 $apb_inputs
set_output_delay -clock apb_side -max 9.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay -clock apb_side -min 0.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Tester, a quarter of each chain's clock period, with the APB flops in the last chain
set_input_delay -clock adc_side -max [expr {0.25 * $clk_adc_period}] [get_ports {scan_in[18:0]}]
set_input_delay -clock adc_side -min 0.0 [get_ports {scan_in[18:0]}]
set_input_delay -clock apb_side -max [expr {0.25 * $apb_pclk_period}] [get_ports {scan_in[19]}]
set_input_delay -clock apb_side -min 0.0 [get_ports {scan_in[19]}]
set_output_delay -clock adc_side -max [expr {0.25 * $clk_adc_period}] [get_ports {scan_out[18:0]}]
set_output_delay -clock adc_side -min 0.0 [get_ports {scan_out[18:0]}]
set_output_delay -clock apb_side -max [expr {0.25 * $apb_pclk_period}] [get_ports {scan_out[19]}]
set_output_delay -clock apb_side -min 0.0 [get_ports {scan_out[19]}]
