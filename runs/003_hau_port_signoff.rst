.. ----------------------------------------------------------------------------
.. 003_hau_port_signoff.rst  Partition to GDS and sign-off, runs 003 to 005
.. ----------------------------------------------------------------------------

=================================================
Runs 003 to 005: hau_port to GDS and sign-off
=================================================

1 Purpose
=========

The runs took the partition from placement through its clock trees,
repair, routing, fill and GDS, and ran the whole sign-off command on the
result, once a run.

2 Results
=========

Every routed run had no global-route overflow, no router marker, no wiring
fault and no antenna violation. The sign-off verdicts are given in the
following table. Slack is from the sign-off run, setup in func mode at SS
and hold the worst of both modes at FF.

=====  =========  ========  =======  ===============================================
Run    Commit     Setup     Hold     Sign-off items that failed
=====  =========  ========  =======  ===============================================
003    c73e32d    +89.5     +12.2    crossings, sdc, mutants, record
004    53205bb    +89.0     +5.6     clocks (rx_clk port skew 59.5 ps, limit 50),
                                     gatesim
005    b48aaf3    +79.3     +7.1     gatesim
=====  =========  ========  =======  ===============================================

Run 005 passed 24 checks, among them slack, clocks, electrical, crossings,
equivalence, rtl, DRC (no marker outside the rules that stock blocks
break), LVS, power (5.47 mW) and IR drop (0.28% against the partition's
1.0%). The figures of that run are recorded in runs/signoff.csv.

3 Diagnosis and fixes
=====================

Run 003 had no crossing entries, and the scan ports of chains 0 and 1 were
timed from the ideal link clock edge instead of the mean arrival. Both
were fixed in the configuration and the SDC. Its mutant miss was a gap of
the testbench, closed in commit 78228fe.

Run 004 failed the port skew of rx_clk. The capture flops count as port
registers, so they must lie within 50 ps of the mean arrival over the RX
domain, which the FIFO's gated branches put at about 135 ps, while the
capture flops' own tree gave 76 ps. One delay stage ahead of the capture
flops moved them to 101 to 107 ps, inside both that window and the 120 ps
insertion limit (run 005, port skew 41.0 ps).

Run 005 failed gatesim on one gate-level start: the workload read 18.89
link cycles a line against 18. With random line counts one port's queue
could run dry behind the others, so the figure depended on the seed. The
testbench's stream phases now issue commands that feed every port (commit
8d752e9). Sign-off was not run again after that change.

4 Run 008
=========

Run 008 rebuilt the partition at commit 5db5bae, which holds the
testbench change of commit 8d752e9 and the crossbar fix of commit
b78252d, and ran the whole sign-off command once more. It printed SIGNOFF
PASS with 26 checks passed (setup +79.3 ps, hold +7.1 ps, 5.49 mW). The
lock check had nothing to compare in the separate work tree it ran in, and
passes in the project checkout. An excerpt is in
signoff/reports/hau_port_run008.txt.
