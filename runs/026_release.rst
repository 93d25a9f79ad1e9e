.. ----------------------------------------------------------------------------
.. 026_release.rst  Release runs of release 1.1, runs 026 and 027
.. ----------------------------------------------------------------------------

==================================================
Runs 026 and 027: release runs of release 1.1
==================================================

1 Purpose
=========

Release 1.1 was built from a fresh clone of commit c2fc55d, with build/ a
link to an empty folder, by one ``make -k signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=12``. Run 026 is the partition and run 027 the top. The make
started at 00:14 and ended at 01:55 with exit 0 after 101 minutes.
``make handoff HANDOFF_RUN="runs 026 and 027"`` followed on the same build
from 01:57 to 02:22 and passed: 28 files with a manifest of the clean commit
c2fc55d, every stand-alone SDC within 0.001 ps of the source constraints at
every endpoint of both levels, modes and corners, no partition view more
than 3 ps optimistic against flat timing at the 64 boundary figures, and
the latency and lane-group tables.

2 Flow
======

Synthesis gave 15,806 cells for the partition and 37,608 own cells for the
top. The final DEF of each level has the same SHA-256 as that of the
candidate run 025 on commit f5b5898, whose figures c2fc55d records, and the
record check found every figure within its tolerance at both levels.

3 Results
=========

Both levels gave SIGNOFF PASS with the release bars and nothing open:

::

    SIGNOFF PASS hau_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS hau: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The console lines stand in signoff/reports/hau_port_run026.txt and
hau_run027.txt. The main figures are given in the following table beside
those of the first 1.1 build (runs 022 and 023 on commit 119de4f).

=========================  ==============  ==============  ==============  ==============  ====================
Figure                     hau_port 022    hau_port 026    hau 023         hau 027         Limit or goal
=========================  ==============  ==============  ==============  ==============  ====================
Verdict, release bars      SIGNOFF PASS    SIGNOFF PASS    SIGNOFF FAIL    SIGNOFF PASS    SIGNOFF PASS
Setup slack, SS            +72.0 ps        +74.2 ps        +3.5 ps         +48.5 ps        >= 0
Hold slack, FF             +10.2 ps        +5.1 ps         +12.4 ps        +6.1 ps         >= 0
IR drop, VDD / VSS         0.21 / 0.22%    0.21 / 0.22%    1.60 / 1.57%    1.60 / 1.64%    1.0% / 2.0%
Power, workload, TT        5.196 mW        5.151 mW        99.634 mW       99.416 mW       5.2 / 102.1 mW
Cell area                  4,125.4 um2     4,062.1 um2     7,914.5 um2     7,890.1 um2     4,250 / 8,000 um2
Hold repair                905 (4.5%)      230 (1.2%)      6,354 (9.3%)    1,425 (2.1%)    5%
Cells at synthesis         15,806          15,806          37,665 own      37,608 own      32,000 / 80,000
Line coverage              99.5%           99.5%           99.5%           99.5%           >= 90%
Branch coverage            99.5%           99.5%           99.4%           99.4%           >= 90%
Mutants, all / control     28/30, 18/20    28/30, 18/20    27/30, 18/20    27/30, 18/20    85% / 70%
=========================  ==============  ==============  ==============  ==============  ====================

4 Own checks
============

The own checks of the make are given in the following table. All ran in
the make, on the build of the release runs, and all passed.

===========================  ===========================  ===========================
Check                        hau_port                     hau
===========================  ===========================  ===========================
scan_sim                     PASS, 16 chains              PASS, 76 chains
reset_sim                    top only                     PASS, 46 control outputs
slvt                         PASS, 4.3%                   PASS, 5.0%
utilization                  PASS, 59.3%                  PASS, 51.0%
check_floorplan              PASS                         PASS
clock_report                 PASS, skew 11.4 ps           PASS, skew 58.9 ps
cell_classes                 PASS                         PASS
flat_timing                  top only                     PASS, +44.1 / +6.0 ps
boundary_arrival             top only                     PASS, 48.1 / 35.0 ps
clock_gating                 PASS, 82.9%                  PASS, 73.8%
hold_causes                  PASS, 1.2%                   PASS, 2.1%
power_groups                 PASS                         PASS, own 12.03 mW
===========================  ===========================  ===========================

The clock report lists nine of the thirteen SRAM clock pins up to 21.5 ps
before the earliest of the top's flops at SS, where run 023 had all of them
inside the flops' band; no limit names the band, and setup and hold pass at
every SRAM pin. The TX spread across a port is 31.2 ps in the partition and
33.1 ps at the top, against 100 ps.

5 Not checked
=============

The SRAM figures rest on typical-only views, so the top's slack, power and
IR drop on the SRAMs are estimates. DRC ran, as the sign-off command runs
it, on a sample of windows, and LVS traced metal and vias to the pins with
no device extraction.
