.. ----------------------------------------------------------------------------
.. 039_release.rst  Release runs of release 1.3 at commit 4d8de89, runs 039 and 040
.. ----------------------------------------------------------------------------

=====================================================
Runs 039 and 040: release runs of 1.3 at 4d8de89
=====================================================

1 Purpose
=========

Release 1.3 was built and signed off from a fresh clone of commit 4d8de89
in /work/rel14, with build/ a link to an empty folder, by one ``make -k
signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8``. Run 039 is the partition
``hau_port`` and run 040 the top ``hau``. The make started at 01:21 and
ended at 02:06 with exit 0 after 45 minutes, the own checks and the
recovery checks included. ``make handoff HANDOFF_RUN="runs 039 and 040"``
followed on the same build, from 02:35 to 02:44, and passed. The clone
stood beside the lock, so the lock check ran at both levels.

A first release make of commit 4cc6a11 was stopped at 01:20, during the
top's own checks, since its top had been synthesized without unit names:
the partition's make exported an empty SYNTH_UNIT_NAMES, which the top's
sub-make took from the environment. Its top layout differed from the one
recorded. Commit 4d8de89 sets the variable in the Makefile itself, and the
release make's synthesis, placement and final DEF of the top are then byte
for byte those of the project's own build of commit 97b8618 (same MD5).

2 Recorded figures (run 038)
============================

The figures that the record check compares were written with ``--record``
on the project's own build of commit 97b8618 and committed as 4cc6a11. The
partition's whole sign-off run (SIGNOFF PASS, 27 passed) wrote its figures
unchanged. The top's figures came from three runs of some checks: size,
placement, routing, parasitics, slack, exceptions, bench and goals first,
then constrained, then power with levels. The first of these read the
power as 78.84 mW, without the partitions' 4 x 5.15 mW, since the
partition's GDS of that build was newer than its last sign-off run and the
levels check did not run. A second whole run of the partition on the same
GDS, then power with levels, recorded 99.447 mW. The release runs found
every recorded figure within its tolerance at both levels (19 of 19).

3 Results
=========

The verdicts of the sign-off command with the release bars were:

::

    SIGNOFF PASS hau_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS hau: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every locked limit and every goal passed, among them the top's cell area
(8,601.1 against 9,032.8 um2) and power (99.447 against 102.1 mW), and
nothing is open: signoff/pending is empty. The console lines stand in
signoff/reports/hau_port_run039.txt and hau_run040.txt. The main figures
are given in the following table beside those of release 1.1 (runs 026 and
027) and release 1.2 (runs 035 and 036).

=========================  ==============  ==============  ==============  ==============  ==============  ====================
Figure                     hau_port 026    hau_port 039    hau 027         hau_eco 036     hau 040         Limit or goal
=========================  ==============  ==============  ==============  ==============  ==============  ====================
Verdict, release bars      SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF FAIL    SIGNOFF PASS    SIGNOFF PASS
Setup slack, SS            +74.2 ps        +74.2 ps        +48.5 ps        +28.6 ps        +63.2 ps        >= 0
Hold slack, FF             +5.1 ps         +5.1 ps         +6.1 ps         +2.4 ps         +3.8 ps         >= 0
Flat setup SS / hold FF    top only        top only        +44.1 / +6.0    +11.8 / +3.1    +56.9 / +7.1    >= 0
IR drop, VDD / VSS         0.21 / 0.22%    0.21 / 0.22%    1.60 / 1.64%    1.60 / 1.69%    1.60 / 1.57%    1.0% / 2.0%
Power, workload, TT        5.151 mW        5.151 mW        99.416 mW       99.997 mW       99.447 mW       5.2 / 102.1 mW
The top's own power        top only        top only        12.03 mW        12.61 mW        12.10 mW        14.5 mW
Cell area                  4,062.1 um2     4,062.1 um2     7,890.1 um2     8,971.3 um2     8,601.1 um2     4,250 / 9,032.8 um2
Hold repair                230 (1.2%)      230 (1.2%)      1,425 (2.1%)    1,443 (2.0%)    1,557 (2.2%)    5%
Flops behind a gate        82.9%           82.9%           73.8%           76.3%           76.3%
Cells at synthesis         15,806          15,806          37,608 own      44,443 own      43,027 own      32,000 / 80,000
Line coverage              99.5%           99.5%           99.5%           99.5%           99.5%           >= 90%
Branch coverage            99.5%           99.5%           99.4%           99.4%           99.4%           >= 90%
Mutants, all / control     28/30, 18/20    28/30, 18/20    27/30, 18/20    28/30, 18/20    28/30, 18/20    85% / 70%
=========================  ==============  ==============  ==============  ==============  ==============  ====================

The top's synthesis counts 43,027 own cells here and the ECO's 44,443,
because the sign-off's size check counted the ECO's patched copy
synthesized apart, without the names and the netlist of release 1.3. The
top's mutant check proved two mutants equivalent, and its survivors are 7,
14, 96 and 98, as at release 1.2; the partition's are 7, 23, 100 and 108,
as at release 1.1 (coverage notes, section 10).

Every own check of the make passed. Their figures are given in the
following table.

================================  ==========================================  ==========================================
Check                             hau_port                                    hau
================================  ==========================================  ==========================================
Scan shift (make scan_sim)        16 chains, 1,288 shift cycles               78 chains, 1,364 shift cycles
Reset, four states                                                            46 control outputs known for 600 cycles
SLVT share, final DEF             3.3% of 18,319 cells                        4.6% of 135,930 cells
Utilization                       59.3% placed (58% +-2)                      52.0% synthesized (52% +-1)
Floorplan check                   PASS, 16 chains of at most 612              PASS, 14 chains of 649 or 650
Clocks                            218.9 ps insertion, 11.4 ps skew            445.6 ps insertion, 51.2 ps skew
TX spread, group / port           4.9 / 31.2 ps                               24.3 / 33.1 ps
Flat timing                       top only                                    +56.9 ps setup SS, +7.1 ps hold FF
Boundary arrival                  top only                                    50.2 / 41.1 ps against 20 ps
Cell classes                      0 of 19,288 unclassified                    0 of 71,151 unclassified
Clock gating                      82.9%, none listed                          76.3%, 1 group listed
Hold share                        1.2%                                        2.2%
Power groups                      5.151 mW, 0.00% off the sign-off            own 12.097 mW of 99.447 mW
================================  ==========================================  ==========================================

4 Hand-off
==========

The hand-off wrote 28 files with a manifest of the clean commit 4d8de89
(``HANDOFF MANIFEST PASS: 28 files, run runs 039 and 040``). Every
stand-alone SDC matched the source constraints at every endpoint within
0.001 ps at both levels, modes and corners (STA COMPARE PASS, 1.0 ps
bound). No partition view read more than 0.02 ps more slack than flat
timing at the 64 boundary figures, against the bound of 6 ps, which is the
top's routed hold margin (3 ps at release 1.1). The latency table gives 14
and 10 core cycles at most (16 and 13 allowed) and 18.00 link cycles and
4.00 core cycles a line. The router's final timing of the top reads +56.93
ps of setup and +6.92 ps of hold in shift mode at FF, which the sign-off
reads at +3.78 ps (section 9.2 of the integration notes).

5 Not checked
=============

DRC ran on 190 of the die's 946 windows, and LVS traced metal and vias to
the cells' pins without device extraction, as in every release. The SRAM
figures rest on typical-only models. The partition's views were not
compared with the partition's own flat timing beyond the 64 boundary
figures.
