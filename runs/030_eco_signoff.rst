.. ----------------------------------------------------------------------------
.. 030_eco_signoff.rst  Sign-off of the ECO'd top of attempt H, run 030
.. ----------------------------------------------------------------------------

==================================================
Run 030: sign-off of the top after its ECO
==================================================

1 Purpose
=========

Run 030 is the sign-off command's run with ``--record`` on the build of
the ECO's attempt H (run 029), and ``make signoff``'s own checks on the same
build. It judged the ECO'd top ``hau_eco`` against its configuration
signoff/hau_eco.toml, and the partition ``hau_port`` as in release 1.1. The
ECO's scripts were those of commit 41b45de. The build and its logs were
lost when the build machine was replaced, so the figures below are those
that the run's console and its record (runs/signoff.csv) gave, and the
release runs (runs/031_release.rst and later) stand for the rebuild.

2 Sign-off command
==================

The partition gave SIGNOFF PASS with 28 checks passed, and its record check
found its 19 figures within their tolerance. Its layout is that of release
1.1, built again from rtl/.

The ECO'd top passed 28 checks and failed two: frozen and goals. The frozen
check failed on three clock buffers of the test clock's feed at the start,
whose input net the ECO's routed repair had buffered (load_slew34388).
``make eco_except`` then gained the rule that names a start clock cell
whose input the ECO changed, and ``signoff run signoff/hau_eco.toml --only
frozen`` passed on the same build with the exceptions that it wrote
(commit 2c26eba). The goals check failed on three of the ECO's own goals,
listed in signoff/pending with their causes.

The main figures are given in the following table, beside those of release
1.1 (run 027).

==============================  ==============  ==============  =====================
Figure                          hau 1.1, 027    hau_eco, 030    Limit or goal
==============================  ==============  ==============  =====================
Setup slack, SS                 +48.5 ps        +23.0 ps        >= 0
Hold slack, FF                  +6.1 ps         +2.2 ps         >= 0
Power, workload, TT             99.42 mW        100.06 mW       102.1 mW
Cell area                       7,890.1 um2     9,125.7 um2     8,815.4 um2 (missed)
Cells at synthesis, own         37,608          44,443          80,000
Wire length                                     1.1166e6 um
Cells added                                     9,243           8,800 (missed)
Cells removed                                   326             500
Cells resized                                   326             400
Nets rerouted                                   46,708          14,000 (missed)
==============================  ==============  ==============  =====================

DRC, LVS, IR drop, routing, electrical, slack and mutants passed. The
three missed goals follow from the ECO's route and repair (run 029,
section 4): every signal net was routed again, since the touched nets'
incremental route did not close in four attempts, and the slew repair of
the patch's long select and context nets added 2,238 buffers and hold cells
to the 7,005 copied cells.

3 Own checks
============

The own checks of ``make signoff`` ran on the ECO'd top and passed, except
power_groups, which failed since the cell class rules fitted no class to the
ECO's copied gates (``eco__046991_`` first). The rules class them as logic
since commit 5271d9f, and the check then passed on the same build.

===========================  ==============================  ==============================
Check                        hau 1.1, run 027                hau_eco, run 030
===========================  ==============================  ==============================
scan_sim                     PASS, 76 chains                 PASS, 76 chains
reset_sim                    PASS                            PASS
slvt                         PASS, 5.0%                      PASS, 6.2%
utilization                  PASS, 51.0%                     PASS, 52.1%
clock_report, clk_core       insertion 433.3, skew 58.9 ps   insertion 459.9, skew 82.3 ps
TX spread, group / port      24.3 / 33.1 ps                  24.3 / 33.1 ps
flat_timing                  PASS, +44.1 / +6.0 ps           PASS, +10.8 / +3.1 ps
boundary_arrival             PASS, 48.1 / 35.0 ps            PASS, 47.8 / 30.5 ps
clock_gating                 PASS, 73.8%                     PASS, 76.3% (6,943 of 9,099)
hold_causes                  PASS, 2.1%                      PASS, 2.0% (1,491 of 75,880)
power_groups, own power      PASS, 12.03 mW                  PASS after the fix, 12.68 mW
===========================  ==============================  ==============================

Four figures are worse than release 1.1's. Their causes, as read later on
the identical build of run 033 (runs/032_release.rst), are:

* clk_core insertion and skew: the ECO hangs its 1,474 new registers on
  existing leaves of the clock tree, and the tree is not built again, since
  the frozen check keeps the start's clock tree. The latest clock pin is a
  new register of the commit's first stage (group_context).
* Setup slack, flat and at sign-off: the new worst path in flat timing ends
  at the context copy's read in the commit's first stage, which the ECO's
  repair met to its own margin while the start's cells were held.
* Hold slack: the worst hold in flat timing is a scan hop into a new
  slot_context register. The ECO's hold repair ended at -1.7 ps by the
  router's own timer, at the tx_fwd_clk_3 pin in shift mode at FF, a
  reading that the sign-off does not share.
* SLVT share: the ECO added 566 SLVT cells among its 9,243 and its resizing
  moved 71 start cells onto SLVT and 65 off. The same script on the rebuilt
  start reads 6.3%, where run 027's record gives 5.0%; the cause of that
  difference was not found.

The TX pin spread's worst figures are those of release 1.1, whose cause is
in the partition (run 028). The ECO's hold repair resized 15 of port 3's
top TX output buffers, which changed port 3's lane groups within that
spread (runs/032_release.rst, section 5).
