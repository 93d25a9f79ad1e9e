.. ----------------------------------------------------------------------------
.. 002_hau_placement.rst  First placement of the top
.. ----------------------------------------------------------------------------

===================================
Run 002: first placement of hau
===================================

1 Purpose
=========

The run placed the top on its designed floorplan with the partition's
views from run 001, to judge the top's RTL at placement.

2 Result
========

The run was made at commit 99477b3 with ``make DESIGN=hau place``, after
the top's settings gained the port buffer cell. Synthesis gave 45,815 cells
of the top's own logic and the eleven SRAMs and four partitions as macros.
Placement reached 55.9% of the 87,345 um2 core (``make utilization``), with
9.7% SLVT cells (``make slvt``). The slack per clock is given in the
following table (ideal clocks).

===============  ========  ===========  =======
Clock            WNS (ps)  TNS (ps)     Failing
===============  ========  ===========  =======
clk_core         -565.2    -481,894.0   2,906
rx_clk_0..3      +203.2    0            0
tx_clk_0..3      +167.8    0            0
tx_fwd_clk_0..3  -181.8    -9,018.3     66 each
===============  ========  ===========  =======

The worst clk_core paths are given in the following table.

========  ===========================  ==============================================
Slack     Start                        End
========  ===========================  ==============================================
-565.2    u_port0/rsp_chunk_slot[1]    u_resp_xbar.write_pointer[0]
-520.4    u_port3/rsp_commit_slot[3]   u_line_track.u_table.notice_block
-519.5    u_port3/lreq_ready           u_line_track.u_table.state[407]
========  ===========================  ==============================================

3 Diagnosis
===========

The partition outputs are flops inside the partitions on the south edge,
but the top used them unregistered in deep logic (the chunk acceptance
check, the per-slot commit update and the issue start) spread over the
whole die, so each path carried about 150 um of wire ahead of 10 to 15
levels of logic. The commits were registered at the top's edge in commit
fe3d6a3, and the chunk inputs and lreq_ready follow. The tx_fwd_clk paths
run through the partition's model with ideal clocks at the top and are
judged after the partition's tree.

4 Not run
=========

Clock trees, routing and sign-off of the top were not run.
