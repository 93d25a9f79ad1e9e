# ----------------------------------------------------------------------------
# flat.sdc  Flat timing case, a clock too fast for its path (ps, fF)
# ----------------------------------------------------------------------------

# Five gates between the launch flop and the capture flop in the partition
# cannot fit in 60 ps, so setup fails across the partition's edge.
create_clock -name clk -period 60 [get_ports clk]

set_input_delay  -clock clk 30 [get_ports data_in]
set_output_delay -clock clk 0 [get_ports data_out]
set_load 1 [all_outputs]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay
