.. ----------------------------------------------------------------------------
.. 016_release.rst  Release sign-off of both levels, runs 016 and 017
.. ----------------------------------------------------------------------------

==================================================
Runs 016 and 017: release sign-off of release 1.0
==================================================

1 Purpose
=========

Release 1.0 was built from a fresh clone of commit f0c7fde, with build/ a
link to an empty folder, by one
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10``. The release bars
of the sign-off command leave nothing open. Run 016 is the partition and run
017 the top. The make started at 09:34 and ended at 11:25 with exit 0 after
111 minutes. The partition passed after 13 minutes of sign-off, and the
top's sign-off ran 95 minutes. ``make handoff HANDOFF_RUN="runs 016 and
017"`` followed on the same build (section 5).

Commit f0c7fde changes no RTL, constraint or layout script against commit
def755f of runs 014 and 015. It adds the testbench scenarios that catch two
more of the top's mutants, the final timing stage, the hand-off scripts and
documents.

2 Flow
======

Synthesis gave 16,143 cells for the partition and 38,892 own cells for the
top, as in runs 014 and 015. Both layouts repeated those runs exactly. The
sign-off figures of cell area, wire length, die area, slack, power and IR
drop are equal to the last digit, and the record check of the sign-off
command compared every recorded figure in runs/signoff.csv within its
tolerance. The partition's flow to GDS took 2 minutes and the top's 7 minutes.
Global routing ended with no overflow, and the router left no marker at
either level.

3 Results
=========

Both levels gave SIGNOFF PASS with the release bars: the partition with 28
checks passed and the top with 30, and nothing open. The console lines
stand in signoff/reports/hau_port_run016.txt and hau_run017.txt. The main
figures are given in the following table.

=========================  ==================  ==================  ====================
Figure                     hau_port, run 016   hau, run 017        Limit
=========================  ==================  ==================  ====================
Setup slack, SS            +95.3 ps            +51.5 ps            >= 0
Hold slack, FF             +11.6 ps            +13.7 ps            >= 0
IR drop, VDD / VSS         0.21 / 0.21%        1.63 / 1.59%        1.0% / 2.0%
Power, workload, TT        5.59 mW             105.5 mW
Cells at synthesis         16,143              38,892 own          32,000 / 80,000
Cell area, placed          4,461 um2           8,395 um2
Die area                   7,022.7 um2         91,889 um2          6,900-7,250 /
                                                                   88,000-92,000
Line coverage              99.4%               99.5%               >= 90%
Branch coverage            99.5%               99.2%               >= 90%
Mutants, all / control     28/30, 18/20        27/30, 17/20        85% / 70%
=========================  ==================  ==================  ====================

The mutant figures rose against runs 014 and 015 (27/30 and 17/20 for the
partition, 26/30 and 15/20 for the top) on the same draws. The bench
scenarios added since those runs catch mutants 1 and 103 of the partition
and 12, 98 and 106 of the top (coverage notes, section 5). The partition's
four survivors and the top's six are given in the excerpts, and the
coverage notes, section 6, give the reason that no scenario catches the
partition's four.

Every own check of make signoff passed. Its figures are those of run 015,
given in the following table.

======================================  ==================  ==================  ==========
Check                                   hau_port, run 016   hau, run 017        Limit
======================================  ==================  ==================  ==========
clk_core insertion, SS                  226.3 ps            439.3 ps            595 ps
clk_core skew, SS                       29.7 ps             52.6 ps             100 ps
rx_clk insertion, latest, SS            89.5 ps             88.1 ps             120 ps
rx_clk skew in a group / a port, SS     0.1 / 4.5 ps        0.2 / 4.2 ps        20 / 40 ps
TX spread in a group / a port, SS       5.2 / 10.4 ps       5.7 / 14.7 ps       40 / 100 ps
Flat setup SS / hold FF, clk_core                           +62.5 / +12.9 ps    >= 0
SLVT share                              3.0%                5.3%                35%
Utilization                             59.8% placed        51.2% synthesized   58 +-2 /
                                                                                52 +-1%
Scan shift                              16 chains           76 chains           pass
Reset with X on every flop                                  46 outputs known    pass
======================================  ==================  ==================  ==========

4 Hand-off
==========

``make handoff HANDOFF_RUN="runs 016 and 017"`` ran on the same build from
11:32 to 11:59, 26 minutes, and passed. It wrote 28 files with a manifest
that names the runs and commit f0c7fde, with no local changes. Its checks
gave the following lines.

::

  STA COMPARE PASS: hau_port func at SS within 1.0 ps
  STA COMPARE PASS: hau_port func at FF within 1.0 ps
  STA COMPARE PASS: hau_port shift at SS within 1.0 ps
  STA COMPARE PASS: hau_port shift at FF within 1.0 ps
  STA COMPARE PASS: hau func at SS within 1.0 ps
  STA COMPARE PASS: hau func at FF within 1.0 ps
  STA COMPARE PASS: hau shift at SS within 1.0 ps
  STA COMPARE PASS: hau shift at FF within 1.0 ps
  VIEW TABLE PASS: 64 boundaries, no view more than 5 ps optimistic
  LATENCY TABLE PASS

Every stand-alone SDC matched the source constraints within 0.01 ps at
each figure and port endpoint. The router's own timer reads the top's
worst hold in shift mode at FF as +6.7 ps at tx_start_3, where the hand-off
SDC reads +40.4 ps, as the integration notes, section 9.2, explain. The lane-group and latency tables equal those
of run 015.

5 Not checked
=============

The SRAM figures rest on typical-only views, so the top's slack, power and
IR drop on the SRAMs are estimates. DRC ran, as the sign-off command runs
it, on 190 of the top's 946 windows and 36 of the partition's 80, and LVS
traced metal and vias to the pins, with no device extraction, since the kit
has no LVS deck. The sign-off command's equivalence and gate-level checks
compare with scan_en and test_mode at 0, so shift mode rests on the scan
shift simulation of make signoff.
