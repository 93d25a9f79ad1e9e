# ----------------------------------------------------------------------------
# hau_shift.sdc  Top level, scan shift mode (ps, fF)
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode puts test_clk on every clock root, at the top's clk_core mux and
# at the partitions' rx_clk and tx_clk muxes
set_case_analysis 1 [get_ports test_mode]

# Shift mode selects the scan input of every scan flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# Shift runs on test_clk alone; the functional clock inputs are held low
set_case_analysis 0 [get_ports {clk_core rx_clk_* tx_clk_*}]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name test_clk -period 10000 [get_ports test_clk]

set_clock_uncertainty -setup 30 [get_clocks test_clk]
set_clock_uncertainty -hold  8  [get_clocks test_clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAMs have a typical view only, so their delays take 10% each way
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# The tester drives and samples every other port against test_clk, counted
# from its mean arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival test_clk]

set inputs [get_ports -filter "direction == input" {eng_* reg_* rst_core_n scan_in[*] rx_rst_n_* rx_data_* rx_valid_* rx_start_* tx_rst_n_*}]
set_input_delay  {*}$outside -min 0    $inputs
set_input_delay  {*}$outside -max 3000 $inputs
set_output_delay {*}$outside -min 0    [all_outputs]
set_output_delay {*}$outside -max 3000 [all_outputs]
