# ----------------------------------------------------------------------------
# func.sdc  Hold causes case, functional mode (ps, fF)
# ----------------------------------------------------------------------------

set_case_analysis 0 [get_ports scan_en]

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

set_input_delay  -clock clk -min 0   [get_ports {data_in scan_in}]
set_input_delay  -clock clk -max 400 [get_ports {data_in scan_in}]
set_output_delay -clock clk -min 0   [get_ports data_out]
set_output_delay -clock clk -max 400 [get_ports data_out]
