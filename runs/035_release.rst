.. ----------------------------------------------------------------------------
.. 035_release.rst  Release runs of release 1.2 at commit 63f97e4, runs 035 and 036
.. ----------------------------------------------------------------------------

=====================================================
Runs 035 and 036: release runs of 1.2 at 63f97e4
=====================================================

1 Purpose
=========

The ECO kept in run 034 (attempt M) was built and signed off from a fresh
clone of commit 63f97e4 in /work/rel13, with build/ a link to an empty
folder, by one ``make -k signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8``.
Run 035 is the partition ``hau_port`` and run 036 the top after its ECO,
``hau_eco``. The make started at 20:34 and ended at 21:16 with exit 2 after
42 minutes, since the top's verdict failed; it ran the own checks and the
recovery checks itself. ``make handoff HANDOFF_RUN="runs 035 and 036"``
followed on the same build, from 21:25 to 21:32, and passed. The
clone stood beside the lock, so the lock check ran at both levels. Runs
035 and 036 take the place of runs 032 and 033 (runs/032_release.rst) as
release 1.2's release runs.

2 Flow
======

Synthesis gave 15,806 cells for the partition, 37,608 own cells for
release 1.1's top and 44,443 own cells for the patched copy, as in run 033.
The ECO's DEF (6_eco.def) has the same SHA-256 (7ba6253e74aa4fdf...) as
attempt M of run 034 and as its rebuild at commit d239e4d. The record
check found every recorded figure within its tolerance at both levels (19
of 19).

3 Results
=========

The verdicts of the sign-off command with the release bars were:

::

    SIGNOFF PASS hau_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL hau_eco (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults

The goals check of the top failed on two of the ECO's own goals, each
listed in signoff/pending with its cause: nets rerouted 45,386 against
14,000, and cell area 8,971.3 against 8,815.4 um2. Its other ten goals
passed, among them cells added (7,347 against 8,800), cells removed (326
against 500), cells resized (348 against 400) and power (99.997 against
102.1 mW). The frozen check passed all seven items against release 1.1's
routed top, with 336 placement and 1,476 clock-tree changes named under
except; it counted 10 cells moved (signoff/reports/hau_eco_frozen_run036.txt).
Every locked limit passed, and the lock check passed at both levels.

The console lines stand in signoff/reports/hau_port_run035.txt and
hau_eco_run036.txt, and the frozen check's items, figures and notes in
hau_eco_frozen_run036.txt, which ``python3 scripts/check_excerpt.py
--report build/signoff/hau_eco/report.json --check frozen --title ...``
wrote from the run's report. The main figures are given in the following table
beside those of release 1.1 (runs 026 and 027) and of the first release
run of 1.2 (run 033).

=========================  ==============  ==============  ==============  ==============  ==============  ====================
Figure                     hau_port 026    hau_port 035    hau 027         hau_eco 033     hau_eco 036     Limit or goal
=========================  ==============  ==============  ==============  ==============  ==============  ====================
Verdict, release bars      SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF FAIL    SIGNOFF FAIL    SIGNOFF PASS
Setup slack, SS            +74.2 ps        +74.2 ps        +48.5 ps        +23.0 ps        +28.6 ps        >= 0
Hold slack, FF             +5.1 ps         +5.1 ps         +6.1 ps         +2.2 ps         +2.4 ps         >= 0
IR drop, VDD / VSS         0.21 / 0.22%    0.21 / 0.22%    1.60 / 1.64%    1.60 / 1.66%    1.60 / 1.69%    1.0% / 2.0%
Power, workload, TT        5.151 mW        5.151 mW        99.416 mW       100.065 mW      99.997 mW       5.2 / 102.1 mW
Cell area                  4,062.1 um2     4,062.1 um2     7,890.1 um2     9,125.7 um2     8,971.3 um2     4,250 / 8,815.4 um2
Hold repair                230 (1.2%)      230 (1.2%)      1,425 (2.1%)    1,491 (2.0%)    1,443 (2.0%)    5%
Cells at synthesis         15,806          15,806          37,608 own      44,443 own      44,443 own      32,000 / 80,000
Line coverage              99.5%           99.5%           99.5%           99.5%           99.5%           >= 90%
Branch coverage            99.5%           99.5%           99.4%           99.4%           99.4%           >= 90%
Mutants, all / control     28/30, 18/20    28/30, 18/20    27/30, 18/20    27/30, 18/20    28/30, 18/20    85% / 70%
Cells added                                                                9,243           7,347           8,800
Cells removed / resized                                                    326 / 326       326 / 348       500 / 400
Nets rerouted                                                              46,708          45,386          14,000
=========================  ==============  ==============  ==============  ==============  ==============  ====================

The top's coverage and mutants are those of the patched copy. Its mutant
survivors are 7 and 14 over all modules and 96 and 98 in control logic.
Mutant 16, the same change to port 0's TX FIFO head that survived run 033,
was proved equivalent to the design in this run (mutants.csv of the mutant
check), and so counts neither caught nor survived (coverage notes, section
9).
The partition's survivors are 7 and 23 over all modules and 100 and 108 in
control logic, as in its earlier runs.

4 Own checks
============

The own checks and the recovery checks of the make are given in the
following table. All ran on the build of the release runs, and all passed.

===========================  ===========================  ===================================
Check                        hau_port                     hau_eco
===========================  ===========================  ===================================
scan_sim                     PASS, 16 chains              PASS, 76 chains, 1,582 shift cycles
reset_sim                    top only                     PASS, 46 control outputs
slvt                         PASS, 4.3%                   PASS, 6.2%
utilization                  PASS, 59.3%                  PASS, 52.1%
check_floorplan              PASS                         partition only
clock_report                 PASS, skew 11.4 ps           PASS, insertion 451.4, skew 74.7 ps
cell_classes                 PASS                         PASS, 0 of 73,984 unclassed
flat_timing                  top only                     PASS, +11.8 / +3.1 ps
boundary_arrival             top only                     PASS, 48.2 / 34.3 ps
clock_gating                 PASS, 82.9%                  PASS, 76.3%, 1 group listed
hold_causes                  PASS, 1.2%                   PASS, 2.0% (1,443 of 73,984)
power_groups                 PASS                         PASS, own 12.613 mW, sum 99.997 mW
===========================  ===========================  ===================================

The TX spread is 24.3 ps in a lane group and 33.1 ps across a port at the
top, and port 3's groups are release 1.1's again (0 to 7 spread 5.8 to
24.3 ps, ctl 3.8 ps at SS), since the ECO keeps the port cells and their
wires. Eleven of the thirteen SRAM clock pins lie in the flops' band at
SS, and two arrive up to 3.2 ps before the earliest flop; the band reaches
from 376.6 ps at an SRAM pin to 451.4 ps at a new register of the commit's
first stage. Flat timing's worst setup path now ends at a start register
of delivery's pick (u_deliver.u_pick.any_valid[3]), whose wires the full
reroute changed and which the ECO's repair, holding start cells off its
margin's paths, left at +11.8 ps. The README gives the cause of each figure
that is worse than release 1.1's.

5 Hand-off
==========

``make handoff HANDOFF_RUN="runs 035 and 036"`` wrote 28 files with a
manifest of the clean commit 63f97e4, the top's files being those of the
top after its ECO. Every stand-alone SDC was within 0.001 ps of the source
constraints at every figure and endpoint of both levels, modes and corners
(2,667 endpoints of the top in func mode and 2,030 in shift mode, 1,358
and 1,284 of the partition). No partition view read more than 3 ps more
slack than flat timing at the 64 boundary figures; the largest was 0.03
ps, on paths into a partition, and no figure out of a partition read more
slack in its view. The latency table gave 14 and 10 core cycles and 18.00
and 4.00 cycles a line, as at release 1.1.

The lane-group table (doc/integration.rst, section 9.6) gives port 3's
groups 0 to 7 a spread of 5.8 to 24.3 ps at SS and its ctl group 3.8 ps,
as at release 1.1. Against the hand-off of run 033, every port is within
0.1 ps in the spread columns and within 1.5 ps in the slack columns, port
3's changed groups of run 033 aside. The router's final timing reads -3.91
ps at tx_start_3 in shift mode at FF, the output hold against a reference
register that it reads differently from the sign-off command and the open
timer (doc/integration.rst, section 9.2). The sign-off command reads +2.43
ps as the top's worst hold, and the open timer +7.06 ps as the worst in
shift mode at FF.

6 Not checked
=============

The SRAM figures rest on typical-only views, so the top's slack, power and
IR drop on the SRAMs are estimates. DRC ran, as the sign-off command runs
it, on a sample of 190 of the top's 946 windows, and LVS traced metal and
vias to the pins with no device extraction.
