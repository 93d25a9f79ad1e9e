.. ----------------------------------------------------------------------------
.. 034_eco_attempts.rst  Attempts on the ECO's goals, and the ECO kept for 1.2
.. ----------------------------------------------------------------------------

=====================================================
Run 034: the ECO's repair, route and goals again
=====================================================

1 Purpose
=========

Release run 033 left three of the ECO's own goals open: cells added (9,243
against 8,800), nets rerouted (46,708 against 14,000) and cell area
(9,125.7 against 8,815.4 um2). Run 034 reads where the ECO's added cells
and rerouted nets come from, tries the route of the touched nets again,
and keeps the ECO that ``make eco_layout`` builds from commit d239e4d. All
attempts start from release 1.1's routed top, rebuilt from rtl/ on this
machine, with the patched copy synthesized as in run 029. Each ran the
ECO's stage scripts through make, at 4 threads, with the switches that
flow/stages/eco.tcl and eco_repair.tcl read from the environment. The
release runs of the kept ECO are runs 035 and 036.

2 Where the added cells came from
=================================

Run 033's ECO (run 029, attempt H, rebuilt here to the same figures: 9,243
added, 326 removed, 326 resized, 34 moved) added 5,531 copied gates, 1,474
scan flops and 2,238 repair cells. The routed repair's own log gives the
cause of most of those: its repair_design step found 104 slew violations
and 42 long wires, and also 1,429 nets into or over the hardened blocks
and macros that it gave sharper edges (RSZ-9972), with 1,563 buffers in
1,494 nets. Those are the router's cures for crosstalk, which no sign-off
limit asks for. The placed start of release 1.1 had 116 such nets. 542 of
the repair cells were HB1xp67 cells that the routed repair took as
buffers, since the hold repair's delay cells are free in that step.

3 Attempts
==========

=======  ==============================================  ============================================
Attempt  Change                                          Result
=======  ==============================================  ============================================
I        H's route; in the routed repair, the router's   7,489 added, 377 resized. The repair found
         cures for crosstalk off (eco_limits_only)       2 slew violations and added 2 buffers and 23
                                                         hold cells. Router's hold -5.5 ps at
                                                         tx_fwd_clk_3 in shift mode at FF; the hold
                                                         repair resized 66 cells, among them port
                                                         3's TX output buffers
J        Cures off in both repairs; only the touched     Pre-route repair 317 buffers in 111 nets.
         nets routed again (ECO_REROUTE=touched)         1,837 start nets' wires taken off, 9,201
                                                         nets routed incrementally; the global route's
                                                         overflow of 780 ended on 81 gcell edges with
                                                         free tracks. The detailed route cycled
                                                         between 53 and 840 violations over its last
                                                         40 iterations and was stopped. Run again with
                                                         12 iterations: 473 left, mostly shorts and
                                                         end-of-line rules on M6 at x 70 to 120 um,
                                                         y 90 to 170 um, and M2 to M6 at x 120 to 130
                                                         um, y 100 to 110 um
K        J with three rounds that take off the wires     455, 307 and 281 violations before the
         of every net whose wiring's bounding box        rounds, 5,726, 3,018 and 3,596 nets taken
         meets a violation grown by 2 um, and route      off; 611 left after the third. Not kept
         them again (ECO_DRT_ROUNDS=3,
         ECO_DRT_END_ITER=12)
L        Cures off in both repairs, every signal net     7,351 added, 326 removed, 415 resized (51 of
         routed again                                    port 3's TX output buffers more than H).
                                                         Router's hold -5.4 ps in shift mode at FF.
                                                         The sign-off command's slack and electrical
                                                         checks passed: setup +15.2 ps, hold +3.0 ps
L2       L's route; the port cells and their nets held   349 resized. Router's hold -10.6 ps at
         in both routed repairs (ECO_HOLD_PORTS)         tx_start_3 and port 3's TX outputs in shift
                                                         mode at FF (total -303.5 ps): the full route
                                                         had changed their wires
M        L2, with the 2,802 nets of the port cells       58,323 nets' wires taken off. 7,347 added,
         keeping their wires in the reroute              326 removed, 348 resized, 1 moved. Router's
         (ECO_KEEP_PORT_WIRES)                           setup +11.8 ps, hold -1.7 ps at tx_start_3
                                                         in shift mode at FF. Kept
=======  ==============================================  ============================================

The sign-off command ran on attempt M with ``--only
slack,electrical,frozen,goals``: setup +28.6 ps, hold +2.4 ps, electrical
and frozen passed (336 placement and 1,476 clock-tree changes named, from
``make eco_except`` on M), and nets rerouted read 45,386. The goals check
ended in errors for the figures of the checks that the run left out, and
passed cells added, removed and resized. Attempt M is the default of
every switch from commit d239e4d: ``make`` built it again from 6_0_start
with no switch set, to the same DEF (sha256 7ba6253e74aa4fdf...).

In attempt M the ECO's change report gives the cell area of each kind of
change: copied gates +534.68 um2, scan flops +537.27 um2, repair cells
+39.83 um2 (342 cells), removed cells -30.94 um2, resized cells +0.39
um2, in all +1,081.24 um2 over release 1.1's 7,890.1 um2, that is 8,971.3
um2. The attempts' breakdowns of section 2 were read from the databases
in scratch sessions, whose scripts were not kept; the figures of
attempt M are also in its change report.

4 What stays open
=================

Cells added meets its goal (7,347 against 8,800), and resized (348
against 400) and removed (326 against 500) stay within theirs. Two goals
stay open, in signoff/pending:

* Nets rerouted, 45,386 against 14,000. Routing only the touched nets
  failed in run 029 (attempts 3 and B) and here (J and K). A count in a
  scratch session on attempt J's placed database found 31,388 routed
  start nets with a pin in a 5 um tile that holds a new cell, so rerouting
  the region of the new cells alone would already miss the goal.
* Cell area, 8,971.3 against 8,815.4 um2. The goal adds the patch's
  synthesized 925.3 um2, in which the 1,474 new registers are plain flops
  (DFFHQNx1, 0.2916 um2), to release 1.1's area. The ECO must use scan
  flops (SDFHx1, 0.3645 um2; finding E4), 107.5 um2 more. The copied gates
  and scan flops less the removed cells add 1,041.0 um2 before any repair
  cell, so no route or repair of this patch meets the goal.
