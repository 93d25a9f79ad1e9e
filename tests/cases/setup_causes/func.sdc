# ----------------------------------------------------------------------------
# func.sdc  Setup causes case, functional mode (ps, fF)
# ----------------------------------------------------------------------------

create_clock -name clk -period 300 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

set_output_delay -clock clk -max 100 [get_ports data_out]
