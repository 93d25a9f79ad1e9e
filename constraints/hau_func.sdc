# ----------------------------------------------------------------------------
# hau_func.sdc  Top level, functional mode (ps, fF)
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode selects clk_core at the top's clock mux, and rx_clk and
# tx_clk at the partitions' muxes
set_case_analysis 0 [get_ports test_mode]

# Functional mode keeps every scan flop and clock gate on its functional input
set_case_analysis 0 [get_ports scan_en]

# The scan clock is stopped, held low, in functional mode
set_case_analysis 0 [get_ports test_clk]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period 941
set link_period 1000
set link_ports  {0 1 2 3}

create_clock -name clk_core -period $core_period [get_ports clk_core]

foreach port $link_ports {
    create_clock -name rx_clk_$port -period $link_period [get_ports rx_clk_$port]
    create_clock -name tx_clk_$port -period $link_period [get_ports tx_clk_$port]

    # Forwarded clock at its output pin, tx_clk inverted inside partition P
    create_generated_clock -name tx_fwd_clk_$port -source [get_ports tx_clk_$port] \
        -divide_by 1 -invert [get_ports tx_fwd_clk_$port]
}

set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -setup 30 [get_clocks {rx_clk_* tx_clk_* tx_fwd_clk_*}]
set_clock_uncertainty -hold  8  [all_clocks]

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
# Asynchronous inputs
# ----------------------------------------------------------------------------

# rst_core_n is asynchronous and reaches only the top's reset synchronizer.
# Bound its delay, whatever the clock tree does.
set_max_delay 900 -ignore_clock_latency -from [get_ports rst_core_n]

# An asynchronous reset input has no hold relation
set_false_path -hold -from [get_ports rst_core_n]

# The PHY resets are asynchronous and reach only the synchronizers inside
# their own partition. Their bound keeps the clock latency at the
# synchronizer, because the partition's timing view folds its own clock tree
# into the pin's setup arc, where -ignore_clock_latency cannot take it out.
# The view and the flat layout then read the same bound.
set_max_delay 900 -from [get_ports {rx_rst_n_* tx_rst_n_*}]

# An asynchronous reset input has no hold relation
set_false_path -hold -from [get_ports {rx_rst_n_* tx_rst_n_*}]

# ----------------------------------------------------------------------------
# Crossings inside the partitions
# ----------------------------------------------------------------------------

# Read flat, with the partitions' own cells in place of their timing models,
# the link clocks meet clk_core at each partition's FIFOs and reset
# synchronizers. Those crossings take the partition's own bounds. Read
# with the models, no path joins the clocks, so the bounds are left out.
if {[llength [get_cells -quiet {u_port0/*}]] > 0} {
    foreach port $link_ports {
        set link_clocks [get_clocks "rx_clk_$port tx_clk_$port"]

        # Link clocks meet clk_core only at the FIFOs and reset synchronizers.
        # Bound the data delay of each crossing, whatever the clock trees do.
        set_max_delay 900 -ignore_clock_latency -from $link_clocks -to [get_clocks clk_core]

        # Same bound on the crossings from clk_core into the link domains
        set_max_delay 900 -ignore_clock_latency -from [get_clocks clk_core] -to $link_clocks

        # Asynchronous crossings into clk_core have no hold relation
        set_false_path -hold -from $link_clocks -to [get_clocks clk_core]

        # Asynchronous crossings into the link domains have no hold relation
        set_false_path -hold -from [get_clocks clk_core] -to $link_clocks
    }
}

# ----------------------------------------------------------------------------
# South edge, link ports
# ----------------------------------------------------------------------------

# RX data changes 150 to 450 ps after the rx_clk rise at the pins.
# TX data is valid from 350 ps before to 350 ps after each tx_fwd_clk rise
# at the pins. The forwarded clock is inverted, so the default half-cycle
# relation from the tx_clk launch edge to the next tx_fwd_clk rise is the
# wanted check.
foreach port $link_ports {
    set rx_inputs [get_ports "rx_data_$port\[*\] rx_valid_$port rx_start_$port"]
    set_input_delay -clock rx_clk_$port -min 150 $rx_inputs
    set_input_delay -clock rx_clk_$port -max 450 $rx_inputs

    set tx_outputs [get_ports "tx_data_$port\[*\] tx_valid_$port tx_start_$port"]
    set_output_delay -clock tx_fwd_clk_$port -min -350 $tx_outputs
    set_output_delay -clock tx_fwd_clk_$port -max  350 $tx_outputs
}

# ----------------------------------------------------------------------------
# North edge, engine side, and west edge, register port
# ----------------------------------------------------------------------------

# Budgets count from the mean clk_core arrival at the top's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

set engine_inputs [get_ports {eng_cmd_valid eng_cmd_write eng_cmd_context[*] eng_cmd_id[*]
                              eng_cmd_address[*] eng_cmd_lines[*] eng_rsm_valid eng_rsm_context[*]
                              eng_wdp_req_ready eng_wdp_data_valid eng_wdp_data[*] eng_rdr_ready}]
set engine_outputs [get_ports {eng_cmd_ready eng_rsm_ready eng_wdp_req_valid eng_wdp_req_slot[*]
                               eng_wdp_req_context[*] eng_wdp_req_id[*] eng_wdp_req_fragment[*]
                               eng_rdr_valid eng_rdr_kind[*] eng_rdr_context[*] eng_rdr_id[*]
                               eng_rdr_fragment[*] eng_rdr_last eng_rdr_data[*]}]
set_input_delay  {*}$outside -min 0   $engine_inputs
set_input_delay  {*}$outside -max 450 $engine_inputs
set_output_delay {*}$outside -min 0   $engine_outputs
set_output_delay {*}$outside -max 400 $engine_outputs

set register_inputs  [get_ports {reg_req reg_write reg_address[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$outside -min 0   $register_inputs
set_input_delay  {*}$outside -max 450 $register_inputs
set_output_delay {*}$outside -min 0   $register_outputs
set_output_delay {*}$outside -max 450 $register_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The tester does not drive the scan inputs in functional mode, so they
# count as asynchronous. Most of them feed chains inside the partitions, so
# their bound keeps the clock latency at the scan flop, as the PHY resets'
# bound does.
set_max_delay 900 -from [get_ports {scan_in[*]}]

# An asynchronous scan input has no hold relation
set_false_path -hold -from [get_ports {scan_in[*]}]

# Nothing samples the scan outputs in functional mode, so they count as
# asynchronous. Bound their paths like the other asynchronous pins. A
# partition's view counts its own clock tree into the paths from its chains,
# so it reads them pessimistic by that latency.
set_max_delay 900 -ignore_clock_latency -to [get_ports {scan_out[*]}]

# An asynchronous scan output has no hold relation
set_false_path -hold -to [get_ports {scan_out[*]}]
