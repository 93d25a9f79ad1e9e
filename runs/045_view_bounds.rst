.. ----------------------------------------------------------------------------
.. 045_view_bounds.rst  Asynchronous bounds read alike by view and flat
.. ----------------------------------------------------------------------------

==================================================================
Run 045: the top built again with bounds that the views can carry
==================================================================

1 Cause
=======

Release 1.4's hand-off (run 044) stopped at its view accuracy check on
one row, func SS into port 3, where the view read 173.28 ps and the flat
layout 140.28 ps. The project's build of commit 1cf53a2 on this machine
gave the same row to the hundredth of a picosecond.

The top's functional constraints bounded the PHY resets (rx_rst_n_P,
tx_rst_n_P) and the scan inputs with ``set_max_delay 900
-ignore_clock_latency``. Read flat, that bound ignores the whole capture
clock path, the partition's own clock tree included. The partition's
Liberty view folds that tree into the pin's setup arc (for scan_in[7] of
the slow view, -39 to -98 ps), and the option cannot take it out, so the
view read each such bound optimistic by the partition's insertion delay to
the flop. The worst boundary path of the view was another path
(wdp_data[69]), so the check saw 33 ps of the error on that row alone.

A probe outside the tree compared the worst slack through every one of
the partitions' boundary pins, view against flat, on that build. Its
results at SS in func mode are given in the following table.

===============================  ==========  ===============================
Pins                             Check       View against flat (ps)
===============================  ==========  ===============================
scan_in, 64 into the partitions  setup       72 to 185 optimistic
rx_rst_n, 4                      setup       110 optimistic
tx_rst_n, 4                      setup       83 optimistic
scan_out, 64                     setup       102 to 216 pessimistic
Every other pin                  setup       within 1.2 (TX outputs: 9 pessimistic)
Every other pin                  hold        within 3.3 (TX outputs: 16 pessimistic)
===============================  ==========  ===============================

2 Fix
=====

Commit cf26271 drops -ignore_clock_latency from the bounds on the PHY
resets and the scan inputs in constraints/hau_func.sdc, so that the
required time counts the capture clock latency in both readings. The same
probe then gave at most 0.06 ps of view optimism on those pins at SS and
0.03 ps at FF. The scan outputs keep the option: their views read them
pessimistic, and counting the launch latency breaks their 900 ps bound
(-85 ps at SS, on the top's scan_out[13]). Shift mode has no such bound,
and its views agreed within 2.4 ps on every pin. A sign-off run of the
constrained, exceptions and sdc checks with this form passed; its slack
check failed only on the scan outputs without the option, which the
commit keeps.

3 Layout
========

Synthesis reads the functional constraints, so the top was built again
from synthesis in the project's build at 4 threads (6 minutes). The
partition is unchanged. The synthesized netlist has the same 45,872 cells
and 34,621.7 um2 as before, and the layout differs from release 1.4's
from placement on. The router's own final timing is given in the
following table.

=========================  =================  =================
Scene, setup / hold (ps)   hau, 1cf53a2       hau, cf26271
=========================  =================  =================
func_slow                  +44.3 / +28.9      +57.7 / +34.1
func_fast                  +96.2 / +6.5       +96.1 / +7.1
shift_slow                 +1563.1 / +22.2    +1548.1 / +20.0
shift_fast                 +1774.1 / +6.5     +1766.2 / +6.1
=========================  =================  =================

``make handoff`` then passed every check, the view accuracy table
included (64 boundaries, none more than 6 ps optimistic, the largest
0.32 ps out of port 1 on hold at SS), and wrote the latency table and the
manifest.

4 Seen and left
===============

The new tree hangs the link table's SRAM clock 51.7 ps before the
earliest flop at SS, and clk_core skew reads 98.9 ps against its limit of
100 ps (``make clock_report``). The tree log shows the cause: the SRAM
balancing step moved the link table's feed up one level of the tree,
from 455.0 to 382.5 ps, and the weakest buffer of its list left it at
376.7 ps, under its window of 435.7 to 474.3 ps. This was not mended in
this release.
