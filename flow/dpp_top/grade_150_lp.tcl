# Top settings of the 150 MHz grade laid out for power

source flow/dpp_top/grade_150.tcl
