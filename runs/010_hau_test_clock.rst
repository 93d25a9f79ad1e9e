.. ----------------------------------------------------------------------------
.. 010_hau_test_clock.rst  Top at the frozen RTL, runs 010 and 011
.. ----------------------------------------------------------------------------

=========================================
Runs 010 and 011: hau at the frozen RTL
=========================================

1 Purpose
=========

The runs rebuilt the top from synthesis to GDS on the views of partition
run 009, which now hold test_clk arcs, and ran the whole sign-off command
on the result.

2 Run 010
=========

Run 010 kept the earlier flow. With test_clk arcs in the views, the
top's shift mode timed the partitions' link-side registers for the first
time. The TX outputs and the partitions' scan outputs missed hold in
shift mode by up to 328.7 ps at SS and 193.6 ps at FF, before and after
hold repair, as the following figures show (flow scenes, ps).

===========  ========  ========  ========  ========
Stage        func SS   func FF   shift SS  shift FF
             setup     hold      hold      hold
===========  ========  ========  ========  ========
Tree         +52.9     -40.0     -328.7    -193.6
Final        +22.4     +13.2     -321.0    -178.6
===========  ========  ========  ========  ========

The top's registers take test_clk through the clock mux and the clk_core
tree, at a mean arrival of 445.6 ps at FF, while the partitions' link-side
registers take it from their test_clk pins 90 to 200 ps after the pin.
Hold repair could not pad the TX paths, which are kept for their lane
spread, and padded the partitions' scan outputs instead, up to 12 buffers
in series on one path, which cost func-mode setup on the scan outputs'
bound.

3 Run 011
=========

Before hold repair the flow now adds LVT buffers at each partition's
test_clk pin for as long as each raises the least of the launch and
capture hold slacks at both corners (flow/hau/clock_tree.tcl). Delay
cells were tried first. OCV derates take about a tenth of each added delay
from the hold window at each corner, and the window of u_port0 is 69 ps at
FF. Delay cells slow about twice as much at SS as at FF and closed that
window at SS before FF was met, at -4.6 ps. BUFx12 in LVT slows at SS
about as the tree does and met both corners. The buffers and slacks at
placement are given in the following table (ps).

=========  =======  ================  ==============================================
Partition  Buffers  Least slack       Launch / capture at SS, launch / capture at FF
=========  =======  ================  ==============================================
u_port0    17       -328.7 to +20.1   +25.1 / +85.3, +20.1 / +24.5
u_port1    14       -187.3 to +63.7   +104.3 / +138.3, +69.6 / +63.7
u_port2    9        -89.7 to +63.9    +93.8 / +157.4, +63.9 / +75.0
u_port3    6        -57.5 to +33.7    +61.5 / +100.7, +33.7 / +35.3
=========  =======  ================  ==============================================

The routed run had no global-route overflow, no router marker and a cell
area of 49,161 um2 with the macros (56% of the core). Flow scenes at the
end: func setup +24.4 ps at SS, hold +14.4 ps at FF in both modes, shift
hold +36.1 ps at SS. Tree to GDS took 4.2 minutes.

The project's own checks on run 011 all passed: the clock report
(clk_core insertion 473.0 ps, flat skew 91.4 ps, rx insertion 87.5 ps,
rx skew 0.2 ps in a lane group and 4.2 ps over a port, TX spread 19.7 ps
in a lane group and 34.2 ps over a port, all at SS), and flat timing
across the hierarchy (clk_core setup +24.4 ps at SS, hold +12.9 ps at FF).
The excerpts stand in signoff/reports/hau_clocks_run011.txt and
signoff/reports/hau_lane_groups_run011.txt.

4 Sign-off of run 011
=====================

The first whole sign-off run on run 011 (commit 5f888a0, 77.6 minutes with
8 jobs, DRC 60 minutes of it) passed every check that it judged, but ended
SIGNOFF FAIL, since signoff/pending still held rows for gatesim,
electrical, drc, routing, ir, clocks, levels, record and shift-mode
constrained, under which nothing failed any more. Its main figures were
setup +26.5 ps, hold +14.2 ps, IR drop 1.70% on VDD and 1.59% on VSS
(limit 2.0%), power 105.0 mW, no DRC marker and no routing fault. The
rows were removed, and the whole run was repeated on the final commit
(section 5).

5 Final sign-off
================

The whole sign-off run was repeated on commit 8b1e002, with the testbench's
new scenarios and the stale rows removed, on the same layout (118 minutes
with 8 jobs, beside a CI run). It ended SIGNOFF PASS with 29 checks passed
and wrote the top's figures to runs/signoff.csv (--record). Setup slack was
+26.5 ps at SS (an SRAM chip enable from the slot table's lookup), hold
+14.2 ps at FF, IR drop 1.70% on VDD and 1.59% on VSS, power 105.0 mW,
clk_core mean arrival 391 ps at SS, line coverage 99.1%, branch coverage
98.9%, mutants 28 of 30 and 16 of 20. The levels check read the
partition's passing run 009 on the same GDS. The excerpt of the log is
signoff/reports/hau_run011.txt.
