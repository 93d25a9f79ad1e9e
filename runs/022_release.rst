.. ----------------------------------------------------------------------------
.. 022_release.rst  Release runs of release 1.1, runs 022 and 023
.. ----------------------------------------------------------------------------

==================================================
Runs 022 and 023: release runs of release 1.1
==================================================

1 Purpose
=========

Release 1.1 was built from a fresh clone of commit 119de4f, with build/ a
link to an empty folder, by one ``make -k signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=12``. Run 022 is the partition and run 023 the top. The make
started at 19:00 and ended at 20:48 with exit 2 after 108 minutes. The
partition's sign-off ran about 16 minutes and the top's 89 minutes. The make
was run with -k so that every own check ran whatever failed before it, and
the 1.1 reports (clock_gating, hold_causes, power_groups), which follow the
top's sign-off in make signoff and were skipped by its failure, were run by
hand on the same build right after. ``make handoff HANDOFF_RUN="runs 022 and
023"`` followed on the same build from 20:54 to 21:21 and passed: 28 files
with a manifest of the clean commit 119de4f, every stand-alone SDC within
0.001 ps of the source constraints at every endpoint of both levels, modes
and corners, no partition view more than 3 ps optimistic against flat timing
at the 64 boundary figures, and the latency and lane-group tables.

2 Flow
======

Synthesis gave 15,806 cells for the partition and 37,665 own cells for the
top. The partition's layout equals partition c3 of run 020 bit for bit
(netlist and DEF), and the top's equals the clone of commit dbbcec8 on which
run 021 recorded its figures (the tree's netlist and DEF have the same
SHA-256). Every recorded figure of the partition and all but the top's power
lay within the record check's tolerance.

3 Results
=========

The partition gave SIGNOFF PASS with 28 checks passed and nothing open,
its goals of 4,250 um2 and 5.2 mW included. The top gave SIGNOFF FAIL with
29 checks passed and its record check failed on one item:

::

    FAIL  record       18 of 19 items passed, 0 s
            fail power_mw: 99.634, recorded as 78.849 (within 1.58)
    SIGNOFF FAIL hau (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The recorded 78.85 mW came from a run of the top's power check alone,
before a whole partition run existed, which counts the partitions at 0 mW
(runs/021_record.rst). The item stands in signoff/pending. The console lines
stand in signoff/reports/hau_port_run022.txt and hau_run023.txt. The main
figures are given in the following table.

=========================  ==================  ==================  ====================
Figure                     hau_port, run 022   hau, run 023        Limit or goal
=========================  ==================  ==================  ====================
Setup slack, SS            +72.0 ps            +3.5 ps             >= 0
Hold slack, FF             +10.2 ps            +12.4 ps            >= 0
IR drop, VDD / VSS         0.21 / 0.22%        1.60 / 1.57%        1.0% / 2.0%
Power, workload, TT        5.196 mW            99.634 mW           5.2 / 102.1 mW
Cell area                  4,125.4 um2         7,914.5 um2         4,250 / 8,000 um2
Cells at synthesis         15,806              37,665 own          32,000 / 80,000
Die area                   7,022.7 um2         91,889 um2          6,900-7,250 /
                                                                   88,000-92,000
Line coverage              99.5%               99.5%               >= 90%
Branch coverage            99.5%               99.4%               >= 90%
Mutants, all / control     28/30, 18/20        27/30, 18/20        85% / 70%
=========================  ==================  ==================  ====================

4 Own checks
============

The own checks of the make are given in the following table. All ran on the
build of the release runs.

===========================  ===========================  ===========================
Check                        hau_port                     hau
===========================  ===========================  ===========================
scan_sim                     PASS, 16 chains              PASS, 76 chains
reset_sim                    top only                     PASS, 46 control outputs
slvt                         PASS, 4.3%                   PASS, 5.6%
utilization                  PASS, 59.3%                  PASS, 51.0%
check_floorplan              PASS                         PASS
clock_report                 PASS, skew 11.4 ps           PASS, skew 51.4 ps
cell_classes                 PASS                         PASS
flat_timing                  top only                     PASS, +11.7 / +10.4 ps
boundary_arrival             top only                     FAIL in the make, PASS after
                                                          a8ea5d7 (42.7 / 26.6 ps)
clock_gating                 PASS, 82.9%                  PASS, 73.8%
hold_causes                  PASS, 4.5%                   FAIL, 9.3%
power_groups                 PASS                         PASS, own 12.07 mW
===========================  ===========================  ===========================

boundary_arrival gave the functional mode the shift mode's pin list, since
its recipe chose the list with a make function on the shell's loop
variable, and failed on a scan input, which has no hold relation in the
functional mode. The recipe was fixed in commit a8ea5d7 and the check run
again on the same build. hold_causes on the top gives 2,539 buffers on the
engine and register inputs, 1,608 on the RX data, 641 on scan hops, 539 on
SRAM inputs and 1,027 on other paths, as signoff/pending lists.

5 Not checked
=============

The SRAM figures rest on typical-only views, so the top's slack, power and
IR drop on the SRAMs are estimates. DRC ran, as the sign-off command runs
it, on a sample of windows, and LVS traced metal and vias to the pins with
no device extraction.
