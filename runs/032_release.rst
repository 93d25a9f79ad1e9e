.. ----------------------------------------------------------------------------
.. 032_release.rst  Release runs of release 1.2, runs 032 and 033
.. ----------------------------------------------------------------------------

==================================================
Runs 032 and 033: release runs of release 1.2
==================================================

1 Purpose
=========

Release 1.2 was built from a fresh clone of commit 5271d9f, with build/ a
link to an empty folder, by one ``make -k signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=8``. Run 032 is the partition ``hau_port`` and run 033 the top
after its ECO, ``hau_eco``. The make started at 14:21 and ended at 16:27
with exit 2 after 126 minutes, since the top's verdict failed. For the first
40 minutes a build of the same commit ran beside it in another folder. The
make of 5271d9f runs the recovery checks only after a passing top, so
``make -o signoff_hau_port -o signoff_hau_eco recovery_checks`` ran them on
the same build afterwards, from 17:11 to 17:12 (commit 502ab94 makes this
part of ``make signoff``). ``make handoff HANDOFF_RUN="runs 032 and 033"``
followed on the same build, from 17:12 to 17:34, and passed.

2 Flow
======

Synthesis gave 15,806 cells for the partition, 37,608 own cells for
release 1.1's top, from which the ECO starts, and 44,443 own cells for the
patched copy. The ECO's final DEF has the same SHA-256 as that of a second
build of the same commit in the working checkout, made beside it. The
record check found every recorded figure within its tolerance at both
levels: 19 of 19, against the figures of run 030 for the top.

3 Results
=========

The verdicts of the sign-off command with the release bars were:

::

    SIGNOFF PASS hau_port: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL hau_eco (not signed off): 29 passed; failed: goals; not applicable: lock, antenna, rebuilt, faults

The goals check of the top failed on three of the ECO's own goals, each
listed in signoff/pending: cells added 9,243 against 8,800, nets rerouted
46,708 against 14,000, and cell area 9,125.7 against 8,815.4 um2. Its other
nine goals passed, among them cells removed (326 against 500), cells
resized (326 against 400) and power (100.06 against 102.1 mW). The frozen
check passed all seven items against release 1.1's routed top, with 381
placement and 1,481 clock-tree changes named under except
(signoff/reports/hau_eco_frozen_run033.txt). The lock check was not
applicable, since the clone's folder has no lock beside it; ``signoff
lock`` passed in the working checkout, at the same content of signoff/ and
tb/. In run 031 the checks drc, clocks, sdc, constrained and exceptions of
the top had ended in errors; here they passed, the four timing checks after
5,219 to 5,222 s and drc after 4,745 s.

The console lines stand in signoff/reports/hau_port_run032.txt and
hau_eco_run033.txt. The main figures are given in the following table
beside those of release 1.1 (runs 026 and 027).

=========================  ==============  ==============  ==============  ==============  ====================
Figure                     hau_port 026    hau_port 032    hau 027         hau_eco 033     Limit or goal
=========================  ==============  ==============  ==============  ==============  ====================
Verdict, release bars      SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF FAIL    SIGNOFF PASS
Setup slack, SS            +74.2 ps        +74.2 ps        +48.5 ps        +23.0 ps        >= 0
Hold slack, FF             +5.1 ps         +5.1 ps         +6.1 ps         +2.2 ps         >= 0
IR drop, VDD / VSS         0.21 / 0.22%    0.21 / 0.22%    1.60 / 1.64%    1.60 / 1.66%    1.0% / 2.0%
Power, workload, TT        5.151 mW        5.151 mW        99.416 mW       100.065 mW      5.2 / 102.1 mW
Cell area                  4,062.1 um2     4,062.1 um2     7,890.1 um2     9,125.7 um2     4,250 / 8,815.4 um2
Hold repair                230 (1.2%)      230 (1.2%)      1,425 (2.1%)    1,491 (2.0%)    5%
Cells at synthesis         15,806          15,806          37,608 own      44,443 own      32,000 / 80,000
Line coverage              99.5%           99.5%           99.5%           99.5%           >= 90%
Branch coverage            99.5%           99.5%           99.4%           99.4%           >= 90%
Mutants, all / control     28/30, 18/20    28/30, 18/20    27/30, 18/20    27/30, 18/20    85% / 70%
=========================  ==============  ==============  ==============  ==============  ====================

The top's coverage and mutants are those of the patched copy. Its mutant
survivors are 7, 14 and 16 over all modules and 96 and 98 in control
logic, as at release 1.1 (coverage notes, section 9).

4 Own checks
============

The own checks of the make, and the recovery checks run after it, are
given in the following table. All ran on the build of the release runs,
and all passed.

===========================  ===========================  ===================================
Check                        hau_port                     hau_eco
===========================  ===========================  ===================================
scan_sim                     PASS, 16 chains              PASS, 76 chains, 1,582 shift cycles
reset_sim                    top only                     PASS, 46 control outputs
slvt                         PASS, 4.3%                   PASS, 6.2%
utilization                  PASS, 59.3%                  PASS, 52.1%
check_floorplan              PASS                         partition only
clock_report                 PASS, skew 11.4 ps           PASS, insertion 459.9, skew 82.3 ps
cell_classes                 PASS                         PASS, 0 of 75,880 unclassed
flat_timing                  top only                     PASS, +10.8 / +3.1 ps
boundary_arrival             top only                     PASS, 47.8 / 30.5 ps
clock_gating                 PASS, 82.9%                  PASS, 76.3%, 1 group listed
hold_causes                  PASS, 1.2%                   PASS, 2.0%
power_groups                 PASS                         PASS, own 12.681 mW, sum 100.065 mW
===========================  ===========================  ===================================

The TX spread is 24.3 ps in a lane group and 33.1 ps across a port at the
top, as at release 1.1, and 4.9 / 31.2 ps in the partition. Eleven of the
thirteen SRAM clock pins lie in the flops' band at SS, and two arrive up to
3.3 ps before the earliest flop, where release 1.1 had nine up to 21.5 ps
before it: the band now reaches from 377.5 ps at an SRAM pin to 459.9 ps at
a new register of the commit's first stage. The README gives the cause of
each figure that is worse than release 1.1's.

5 Hand-off
==========

``make handoff HANDOFF_RUN="runs 032 and 033"`` wrote 28 files with a
manifest of the clean commit 5271d9f, the top's files being those of the
top after its ECO. Every stand-alone SDC was within 0.001 ps of the source
constraints at every figure and endpoint of both levels, modes and corners
(2,667 endpoints of the top in func mode and 2,030 in shift mode). No
partition view read more than 3 ps more slack than flat timing at the 64
boundary figures; the largest was 0.03 ps. The latency table gave 14 and
10 core cycles and 18.00 and 4.00 cycles a line, as at release 1.1.

The lane-group table (doc/integration.rst, section 9.6) equals release
1.1's within 0.4 ps for ports 0 to 2. Port 3 changed. The ECO's hold
repair (6_4_eco_repair.log) started from 89 ends under its margin, the
worst -15.3 ps at a new scan hop, inserted 73 hold buffers and resized 15
cells, which are port 3's top output buffers on tx_data_3 (BUFx6f SLVT to
BUFx2 RVT), and ended at -1.7 ps at the tx_fwd_clk_3 pin in shift mode at
FF by its own timer. That miss is the router's reading of an output hold
against a reference register, which read -2.34 ps at tx_start_3 at release
1.1 as well and which the sign-off does not share (doc/integration.rst,
section 9.2); the sign-off read +2.2 ps as the top's worst hold. The repair
may change start cells on paths under its margin, and its timer put these
on one: the ECO's repair acted on a start path that the ECO did not break,
which is a weakness of the ECO stage. Port 3's groups 0 to 7 now spread
7.1 to 19.7 ps at SS and its ctl group 16.1 ps, against 5.8 to 24.3 and
3.8 ps at release 1.1.

6 Not checked
=============

The SRAM figures rest on typical-only views, so the top's slack, power and
IR drop on the SRAMs are estimates. DRC ran, as the sign-off command runs
it, on a sample of 190 of the top's 946 windows, and LVS traced metal and
vias to the pins with no device extraction.
