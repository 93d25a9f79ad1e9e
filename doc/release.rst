.. ----------------------------------------------------------------------------
.. release.rst  Ankobra-HAU release 1.0: contents, runs and known limits
.. ----------------------------------------------------------------------------

========================
Ankobra-HAU release 1.0
========================

1 Release
=========

Release 1.0 is commit f0c7fde. It was built from a fresh clone of that
commit, with build/ a link to an empty folder, by one
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10`` and then one
``make handoff HANDOFF_RUN="runs 016 and 017"``. Run 016 is the partition
``hau_port`` and run 017 the top ``hau``. The record of both runs is
runs/016_release.rst.

Both levels gave SIGNOFF PASS with the sign-off command's release bars,
with nothing open, and every own check of the make passed.
signoff/pending is empty. The hand-off passed its own checks: every
stand-alone SDC matched the source constraints within 0.01 ps, and no
partition view read more than 5 ps more slack than flat timing. The commits
after f0c7fde add the testbench scenario write_replay_after_tx_reset, which
catches mutant 95 of the top, and documents. No RTL, constraint or layout
script has changed since the release commit. The sign-off command's bench
and mutant checks were run alone on the new scenario (coverage notes,
section 7), and CI runs them at both levels. Release 1.0 is rebuilt from
commit 13662ec, whose RTL, constraints, flow and limits equal those of
f0c7fde. The testbench of f0c7fde lacks the added scenario and no longer
passes the sign-off command's lock check.

2 Contents
==========

The release holds the following, all in the repository at the release
commit. The records of the release runs, their console excerpts, the
README at 1.0 and this document were committed after it.

* The RTL of both levels (rtl/), frozen at commit 43a9676 with the two
  changes that the README lists, and the testbench (tb/) with its scenarios
  and assertions.
* The constraints of both levels for the func and shift modes
  (constraints/), the floorplan, power grid, scan and layout scripts
  (flow/), and the make targets that build every result from them.
* The configuration and locked limits of the sign-off command (signoff/).
* The synthesis script, the make include that names the tools, and the
  tools' versions and steps (tools/).
* The project's own checks and report generators (scripts/), with the
  failing cases each is seen to reject (tests/cases).
* The specification, the interface, the floorplan notes, the review
  findings, the coverage notes and the integration notes (doc/), and the
  record of every layout run that decided something (runs/).

The hand-off is not committed. ``make handoff`` writes it into
build/handoff from the layouts of ``make signoff``: for each level the GDS
(the top with the partitions merged), the LEF, the Liberty views at SS and
FF, the routed netlist with its scan chains, the SPEF, the stand-alone SDC
of each mode and corner, the flow's final timing and the SDC's comparison,
and for the top the views' accuracy, the lane-group table and the latency
table, with a manifest that gives each file's level, size and SHA-256, the
runs and the commit. doc/integration.rst, section 2, lists the files.

3 Results
=========

The main figures of the release runs are given in the following table.
runs/016_release.rst gives the rest, and the README gives every target.

=============================  ==================  ==================  ======================
Figure                         hau_port, run 016   hau, run 017        Limit
=============================  ==================  ==================  ======================
Verdict, release bars          SIGNOFF PASS        SIGNOFF PASS
Setup slack, SS                +95.3 ps            +51.5 ps            >= 0
Hold slack, FF                 +11.6 ps            +13.7 ps            >= 0
Flat setup SS / hold FF                            +62.5 / +12.9 ps    >= 0
IR drop, VDD / VSS             0.21 / 0.21%        1.63 / 1.59%        1.0% / 2.0%
Power, workload, TT            5.59 mW             105.5 mW
Die area                       7,022.7 um2         91,889 um2          6,900-7,250 /
                                                                       88,000-92,000 um2
Cells at synthesis             16,143              38,892 own          32,000 / 80,000
Line / branch coverage         99.4 / 99.5%        99.5 / 99.2%        >= 90%
Mutants, all / control         28/30, 18/20        27/30, 17/20        85% / 70%
=============================  ==================  ==================  ======================

The layouts of the release runs repeat runs 014 and 015 exactly, and the
sign-off command's record check found every recorded figure within its
tolerance.

4 Known limits
==============

The limits known at release are given in the following table. None of
them is a failed check of the sign-off command.

=====================================  =========================================================
Limit                                  Figure and description
=====================================  =========================================================
SRAM models                            The SRAMs have typical-only timing views, read at SS and
                                       FF with a 10% derate each way, and no layout. SRAM
                                       timing, the SRAMs' 66.8 mW of the top's 105.5 mW and the
                                       IR drop are estimates (integration notes, section 8.1).
Physical checks                        DRC ran on 190 of the top's 946 windows and 36 of the
                                       partition's 80. LVS traced metal and vias to the pins
                                       with no device extraction, since the kit has no LVS deck.
                                       The SRAMs are taken by their LEF pins.
Hand-off SDC and the router's timer    The stand-alone SDC reproduces the open timer's reading
                                       of the source constraints within 0.01 ps at every
                                       endpoint, but not the router's own timer. That timer
                                       reads an output delay from a reference register
                                       otherwise at hold, and gives the top's worst hold in
                                       shift mode at FF as +6.7 ps at tx_start_3, where the
                                       hand-off SDC reads +40.4 ps (its worst is +14.7 ps). It
                                       also reads 4.6 ps less setup slack on the partition's
                                       outputs (integration notes, section 9.2). Every figure
                                       is positive in both timers.
Partition views                        The Liberty views leave out exceptions with -through or
                                       -to. Shift-mode D pins of scan flops, which take SI,
                                       are not judged in the views' accuracy (section 9.3).
Surviving mutants                      Mutants 7, 23, 100 and 107 of the partition and 7, 14,
                                       15, 93 and 94 of the top survive, for the reasons of the
                                       coverage notes, sections 6 and 7. Mutant 95 of the top,
                                       a survivor of run 017, is caught by the scenario added
                                       after the release.
Equivalence in shift mode              The sign-off equivalence and gate-level checks hold
                                       scan_en and test_mode at 0. Shift mode rests on the scan
                                       shift simulation of make signoff.
ECO room in the partition strip        The strip holds the ports' own cells and their hold
                                       padding. A change on the south nets that needs more cells
                                       needs a new floorplan (integration notes, section 8.2).
=====================================  =========================================================
