.. ----------------------------------------------------------------------------
.. 009_hau_port_signoff.rst  Partition at the frozen RTL, run 009
.. ----------------------------------------------------------------------------

=======================================
Run 009: hau_port at the frozen RTL
=======================================

1 Purpose
=========

The run rebuilt the partition from synthesis to GDS and its views at the
frozen RTL, whose last change sends the ack again after a dropped
duplicate response. The views now hold the test_clk arcs that the top's
shift mode needs. The whole sign-off command then ran with --record.

2 Results
=========

Synthesis gave 16,143 cells (10 more than run 008). The flow took 2 minutes
on 4 threads and the sign-off run 17.6 minutes with 8 jobs. The verdict was
SIGNOFF PASS, with 26 checks passed. The main figures are given in the
following table and stand in runs/signoff.csv.

======================  =============  =====================================
Figure                  Run 009        Limit or note
======================  =============  =====================================
Setup slack, SS         +95.3 ps       >= 0 (run 008: +79.3 ps)
Hold slack, FF          +11.6 ps       >= 0 (run 008: +7.1 ps)
IR drop, VDD / VSS      0.21 / 0.21%   <= 1.0%
Power                   5.51 mW        workload run
Cell area               4,461 um2
Line coverage           98.7%          >= 90%, 7 of 541 lines not reached
Branch coverage         98.4%          >= 90%, 3 of 193 branches not reached
Mutants, all / control  27/30, 16/20   >= 85% / 70%
======================  =============  =====================================

The views written after the run hold arcs from test_clk and test_mode as
well as from the functional clocks: 282 arcs relate to test_clk, and
tx_fwd_clk has arcs from tx_clk, test_clk and test_mode. The excerpt of
the sign-off log is signoff/reports/hau_port_run009.txt.

The whole sign-off run was repeated on commit 8b1e002, with the
testbench's new scenarios, on the same layout (25.7 minutes with 8 jobs).
It ended SIGNOFF PASS with 27 checks passed, among them record against the
figures of the first run. Line coverage rose to 99.4% and branch coverage
to 99.5%, and the control mutants to 17 of 20. The excerpt in
signoff/reports/hau_port_run009.txt is from this run.
