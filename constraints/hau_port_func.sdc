# ----------------------------------------------------------------------------
# hau_port_func.sdc  Port partition, functional mode (ps, fF)
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode selects rx_clk and tx_clk at the partition's clock muxes
set_case_analysis 0 [get_ports test_mode]

# Functional mode keeps every scan flop and clock gate on its functional input
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period 941
set link_period 1000

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name rx_clk   -period $link_period [get_ports rx_clk]
create_clock -name tx_clk   -period $link_period [get_ports tx_clk]

# Forwarded clock, tx_clk inverted inside the partition
create_generated_clock -name tx_fwd_clk -source [get_ports tx_clk] -divide_by 1 -invert [get_ports tx_fwd_clk]

set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -setup 30 [get_clocks {rx_clk tx_clk tx_fwd_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk_core rx_clk tx_clk tx_fwd_clk}]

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
# Clock domain crossings
# ----------------------------------------------------------------------------

set link_clocks [get_clocks {rx_clk tx_clk}]

# Link clocks meet clk_core only at the FIFOs (Gray pointers, and FIFO words
# read once their pointer has crossed) and at the reset synchronizers. Bound
# the data delay of each crossing, whatever the clock trees do.
set_max_delay 900 -ignore_clock_latency -from $link_clocks -to [get_clocks clk_core]

# Same bound on the crossings from clk_core into the link domains
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk_core] -to $link_clocks

# Asynchronous crossings into clk_core have no hold relation
set_false_path -hold -from $link_clocks -to [get_clocks clk_core]

# Asynchronous crossings into the link domains have no hold relation
set_false_path -hold -from [get_clocks clk_core] -to $link_clocks

# The PHY resets are asynchronous and reach only their reset synchronizers
set_max_delay 900 -ignore_clock_latency -from [get_ports {rx_rst_n tx_rst_n}]

# An asynchronous reset input has no hold relation
set_false_path -hold -from [get_ports {rx_rst_n tx_rst_n}]

# ----------------------------------------------------------------------------
# South edge, RX
# ----------------------------------------------------------------------------

# Data changes 150 to 450 ps after the rx_clk rise at the pins
set rx_inputs [get_ports {rx_data[*] rx_valid rx_start}]
set_input_delay -clock rx_clk -min 150 $rx_inputs
set_input_delay -clock rx_clk -max 450 $rx_inputs

# ----------------------------------------------------------------------------
# South edge, TX
# ----------------------------------------------------------------------------

# Valid from 350 ps before to 350 ps after each tx_fwd_clk rise at the pins.
# The forwarded clock is inverted, so the default half-cycle relation from
# the tx_clk launch edge to the next tx_fwd_clk rise is the wanted check.
set tx_outputs [get_ports {tx_data[*] tx_valid tx_start}]
set_output_delay -clock tx_fwd_clk -min -350 $tx_outputs
set_output_delay -clock tx_fwd_clk -max  350 $tx_outputs

# ----------------------------------------------------------------------------
# North edge, top-facing ports
# ----------------------------------------------------------------------------

# Every top-facing port is registered inside the partition. The top takes
# 60% of the period from its own register to the partition pin, which
# leaves 376 ps from the pin to the partition's register and back.
source /opt/signoff/sdc.tcl
set top_share [expr {round(0.6 * $core_period)}]

set core_inputs  [get_ports {core_rst lreq_valid lreq_slot[*] lreq_write lreq_context[*] lreq_id[*]
                             lreq_fragment[*] lreq_address[*] wdp_req_ready wdp_data_valid wdp_data[*]}]
set core_outputs [get_ports {lreq_ready rsp_* wdp_req_valid wdp_req_slot[*] wdp_req_context[*]
                             wdp_req_id[*] wdp_req_fragment[*] lnk_*}]

# The top's earliest arrival at these pins, read flat at FF on release 1.0,
# is 38.8 ps after the reference register's clock (scan_in in shift mode;
# 57.3 ps in this mode). Less a 15 ps guard for later changes of the top,
# the partition counts on 20 ps, and the top is checked against it.
set top_min_input 20

set outside [at_mean_arrival clk_core]
set_input_delay  {*}$outside -min $top_min_input $core_inputs
set_input_delay  {*}$outside -max $top_share $core_inputs

# test_clk reaches only the clock muxes, which case analysis holds on rx_clk
# and tx_clk here. The top-facing budget keeps the port from being left open.
set_input_delay  {*}$outside -min 0 [get_ports test_clk]
set_input_delay  {*}$outside -max $top_share [get_ports test_clk]
set_output_delay {*}$outside -min 0 $core_outputs
set_output_delay {*}$outside -max $top_share $core_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Each chain stays in one clock domain: chain 0 on rx_clk, chain 1 on
# tx_clk and chains 2 to 15 on clk_core. Its ports count against that clock.
set core_scan_in  {}
set core_scan_out {}
for {set chain 2} {$chain < 16} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$outside -min $top_min_input $core_scan_in
set_input_delay  {*}$outside -max $top_share $core_scan_in
set_output_delay {*}$outside -min 0 $core_scan_out
set_output_delay {*}$outside -max $top_share $core_scan_out

foreach {chain clock} {0 rx_clk 1 tx_clk} {
    set link_outside [at_mean_arrival $clock]
    set_input_delay  {*}$link_outside -min $top_min_input [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$link_outside -max $top_share [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$link_outside -min 0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$link_outside -max $top_share [get_ports "scan_out\[$chain\]"]
}
