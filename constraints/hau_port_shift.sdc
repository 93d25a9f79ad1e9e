# ----------------------------------------------------------------------------
# hau_port_shift.sdc  Port partition, scan shift mode (ps, fF)
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode selects test_clk at the partition's rx_clk and tx_clk muxes
set_case_analysis 1 [get_ports test_mode]

# Shift mode puts every scan flop on its scan input and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The top's clk_core mux passes test_clk to the partition's clk_core pin, so
# both pins carry the one scan clock
set test_period 10000
create_clock -name test_clk -period $test_period [get_ports {test_clk clk_core}]

set_clock_uncertainty -setup 30 [get_clocks test_clk]
set_clock_uncertainty -hold  8  [get_clocks test_clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Every port counts against test_clk, with 30% of the scan period outside
source /opt/signoff/sdc.tcl
set outside_share [expr {round(0.3 * $test_period)}]
set top_inputs  [get_ports -filter "direction == input" {core_rst lreq_* wdp_* scan_in[*]}]
set phy_inputs  [get_ports -filter "direction == input" {rx_rst_n rx_data[*] rx_valid rx_start tx_rst_n}]

# The top's earliest arrival at its own inputs, as in the functional mode
set top_min_input 20

set outside [at_mean_arrival test_clk]
set_input_delay  {*}$outside -min $top_min_input $top_inputs
set_input_delay  {*}$outside -max $outside_share $top_inputs
set_input_delay  {*}$outside -min 0 $phy_inputs
set_input_delay  {*}$outside -max $outside_share $phy_inputs
set_output_delay {*}$outside -min 0 [all_outputs]
set_output_delay {*}$outside -max $outside_share [all_outputs]

# rx_clk and tx_clk reach only the clock muxes, which select test_clk here.
# The port budget keeps them from being left open.
set_input_delay  {*}$outside -min 0 [get_ports {rx_clk tx_clk}]
set_input_delay  {*}$outside -max $outside_share [get_ports {rx_clk tx_clk}]
