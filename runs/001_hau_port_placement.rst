.. ----------------------------------------------------------------------------
.. 001_hau_port_placement.rst  First placement of the partition
.. ----------------------------------------------------------------------------

==========================================
Run 001: first placement of hau_port
==========================================

1 Purpose
=========

The run sized the partition's outline from the first synthesis of the full
RTL and judged the RTL's paths at placement.

2 Result
========

Synthesis at the slow corner gave 15,888 cells at REPLAY_DEPTH 16 and
16,119 at 20, against the plan's 22,000, so REPLAY_DEPTH was set to 20. At
the plan's outline of 84.0 by 70.2 um the placed cells and taps filled
65.4% of the core. The outline was derived again as 3,860 um2 / 0.58, which
gives a core of 89.424 by 74.520 um (die 91.584 by 76.680 um). Placement on
that core reached 58.0%.

The placed slack per clock is given in the following table (ideal clocks).

==========  ========  ==========  =====================================================
Clock       WNS (ps)  TNS (ps)    Worst path
==========  ========  ==========  =====================================================
clk_core    +108.0    0           scan_in[15] to u_tx_fifo scan input
rx_clk      +201.7    0           u_rx_fifo entry to scan_out[0]
tx_clk      +115.7    0           u_tx_fifo/read_binary[1] to read_gray[2]
tx_fwd_clk  -58.0     -1,331.9    u_tx_launch/tx_data[0] to the tx_data[0] pin
==========  ========  ==========  =====================================================

3 Diagnosis
===========

No path of clk_core, rx_clk or tx_clk needs an RTL change at this stage.
With ideal clocks the tx_fwd_clk check reduces to clock-to-output and the
output buffer against the 120 ps left after the -350 ps window and the
uncertainty. The real check is the skew between the launch flops' tree and
the forwarded clock's path, which is set at clock-tree synthesis, so the
miss was left to that stage.

A trial tree outside the flow showed that the stock tree builder clocks the
clock gates about 130 ps before their flops (clk_core -107 ps) and gives
140 ps from the rx_clk pin to the capture flops, against 120 ps. Both go
into the design of the clock-tree stage.

4 Not run
=========

Clock trees, routing and sign-off were not run.
