# ----------------------------------------------------------------------------
# bad.sdc  Clocks of the floorplan check's failing case
# ----------------------------------------------------------------------------

create_clock -name clk_a -period 1000 [get_ports clk_a]
create_clock -name clk_b -period 1000 [get_ports clk_b]
