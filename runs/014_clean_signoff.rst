.. ----------------------------------------------------------------------------
.. 014_clean_signoff.rst  Clean-checkout sign-off of both levels, runs 014 and 015
.. ----------------------------------------------------------------------------

==========================================================
Runs 014 and 015: clean-checkout sign-off of both levels
==========================================================

1 Purpose
=========

The design was rebuilt from a fresh clone of commit def755f, with build/ a
link to an empty folder, by one ``make signoff SIGNOFF_FLAGS=--record`` on
8 sign-off jobs. Run 014 is the partition and run 015 the top. The commit
holds the two RTL changes after the freeze (the fault notice order and the
one-entry append queue), the SRAM clock branches of run 012 and the port
strip of run 013. The run started at 05:06 and the partition passed at
05:27. The top's sign-off began at 05:27, ran 97 minutes and
passed, and the whole make ended at 07:03 with exit 0 after 117 minutes.

2 Flow
======

Synthesis gave 16,143 cells for the partition, as in run 009, and 38,907
for the top (38,892 own cells and 15 macros), 1,293 fewer than before the
append queue lost its second entry. The partition's flow took 2 minutes on
4 threads and repeated run 009 exactly: the same setup, hold and cell area.
The top's flow took 8.5 minutes, side by side with the partition's sign-off.
Global routing ended with no overflow, and the router left no marker at
either level. The flow's own figures at the slow (setup) and fast (hold)
corners are given in the following table, in ps.

=========================  =========  =========  =========  =========
Stage                      Func SS    Func FF    Shift SS   Shift FF
                           setup      hold       hold       hold
=========================  =========  =========  =========  =========
hau, tree and hold repair  +44.1      +14.9      +27.5      +14.9
hau, routed, unrepaired    +56.0      +12.2      +29.7      -13.6
hau, final                 +56.0      +14.2      +29.7      +11.4
hau_port, final            +89.3      +11.4      +37.6      +12.9
=========================  =========  =========  =========  =========

At the top, routing left 114 hold misses in shift mode at FF (worst
-13.6 ps, u_port0/scan_in[0]), which the route stage's repair closed with
488 buffers before the router's second pass.

3 Results
=========

Both levels gave SIGNOFF PASS: the partition with 27 checks passed and the
top with 29, the top's levels check reading the partition's pass on the same
GDS and RTL, and both die area goals met. Every own check of make signoff
passed as well (scan shift, four-state reset, SLVT share, utilization, clock
report, flat timing, cells by class). With --record the run wrote the main
figures of both levels into runs/signoff.csv. The figures are given in the
following table, and the console lines stand in
signoff/reports/hau_port_run014.txt and hau_run015.txt.

=========================  ==================  ==================  ====================
Figure                     hau_port, run 014   hau, run 015        Limit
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
Branch coverage            99.5%               99.0%               >= 90%
Mutants, all / control     27/30, 17/20        26/30, 15/20        85% / 70%
=========================  ==================  ==================  ====================

The top's worst setup path is eng_wdp_req_ready into the pull arbiter's
owner register (+51.5 ps), and its worst hold a scan hop in the crossbar's
staging at FF (+13.7 ps). The partition's figures equal those of run 009.
The top's setup slack rose from +26.5 ps in run 011, since the SRAM clock
pins now arrive inside the flops' band and the worst SRAM path of run 011,
a chip enable from the slot table lookup, gained with them. The mutant
survivors are listed in the excerpts. The top's 26 of 30 stands 1.7 points
above its bar; the tests that were added after this run (section 6) raise
its control figure to 16 of 20 on the same RTL. The release runs 016 and
017 give the figures with every test added since (runs/016_release.rst).

4 Clock tree and port paths
===========================

The SRAM clock pins of the top stay inside the flops' band on the new
RTL. The clock report (``make clock_report``, flat, SS with 5% OCV, from
the clk_core pin) gives the figures in the following table against run 011,
the last layout before the SRAM branches and the port strip.

=========================================  ===================  ===================  =========
Figure                                     Run 011              Run 015              Limit
=========================================  ===================  ===================  =========
clk_core insertion, SS                     473.0 ps             439.3 ps             595 ps
clk_core skew, SS                          91.4 ps              52.6 ps              100 ps
clk_core skew, FF                          60.4 ps              43.2 ps
Flops' late arrival                        381.6 to 425.5 ps    386.8 to 439.3 ps
SRAM pins' late arrival                    429.4 to 473.0 ps    387.7 to 424.3 ps
TX spread in a lane group / a port, SS     19.7 / 34.2 ps       5.7 / 14.7 ps        40 / 100 ps
rx_clk insertion, latest, SS               87.5 ps              88.1 ps              120 ps
rx_clk skew in a group / a port, SS        0.2 / 4.2 ps         0.2 / 4.2 ps         20 / 40 ps
RX capture setup / hold, worst group, SS   +302.7 / +184.8 ps   +226.8 / +169.0 ps
Flat setup SS / hold FF, clk_core          +24.4 / +12.9 ps     +62.5 / +12.9 ps     >= 0
=========================================  ===================  ===================  =========

The skew is 52.6 ps, against 37.8 ps in run 013 on the old RTL, because the
latest flop now sits in delivery's output register (439.3 ps) while the
earliest is a partition's flop (386.8 ps). It has 47 ps of margin. The
RX capture setup fell on every port as the RX data now pass the port
buffer and the hold padding of section 5 before the partition. Port 0 is
the lowest, at +226.8 ps, with the longest padding chains. The per-lane-
group table of both corners is build/hau/reports/lane_groups.rpt and goes
into the hand-off.

5 Cells by class
================

``make cell_classes`` counts the cells of each final database by class,
given in the following table. The top's figures were taken again with the
report's pattern for the new SRAM clock buffers (commit 9f54468), which the
run's own report had listed as 13 unclassified cells.

==================  =================  =================
Class               hau_port, run 014  hau, run 015
==================  =================  =================
Logic               8,024 / 980.0      30,307 / 3,089.3
Flops               7,602 / 2,771.0    7,627 / 2,780.4
Clock gates         70 / 38.9          15 / 6.8
Clock tree          542 / 103.0        622 / 113.2
Port buffers        682 / 56.1         1,334 / 120.4
Setup repair        1,348 / 126.5      15,736 / 1,571.9
Electrical repair   1 / 0.1            824 / 90.7
Hold repair         4,970 / 379.1      7,235 / 615.2
Tie cells           158 / 6.9          160 / 7.0
Taps                969 / 28.3         8,497 / 247.8
Standard cells      24,366 / 4,489.7   72,357 / 8,642.6
==================  =================  =================

Each entry is cells / area in um2. Hold repair is 20.4% of the partition's
cells. Of its 4,970 buffers, 3,902 sit on scan hops from one flop's QN to
the next flop's SI, and 579 behind the wdp_data inputs. A scan hop is a
direct wire, and at FF the clock-to-QN delay (at least 35 ps) less the SI
hold time (at most 25 ps) leaves about 10 ps, under the flow's 15 ps hold
margin on top of the 8 ps uncertainty, so nearly every hop gets one
buffer. An estimate from run 009 (each hop's final shift-mode slack less
its buffers' delay) puts only 76 of the 3,881 padded hops below 0 ps
without them. The wdp_data padding comes from the 0 ps minimum budget on
the partition's top-facing inputs, taken at clk_core's mean arrival.

At the top, hold repair is 10% of the cells. The largest shares are the
engine and register inputs with a 0 ps minimum budget (eng_wdp_data 1,963,
reg_wdata 239, reg_address 96), where shift mode at FF binds: the input
reference is the clk_core tree's mean arrival, which test_clk reaches only
through the test clock's repair buffers ahead of the clock mux. Scan hops
take 1,586. The RX data inputs into the partitions take 1,122 (438 on
port 0), because the test clock balance delays each partition's test_clk
and the flow allows up to 40 ps of hold padding on its shift-mode inputs
(TEST_CLOCK_CAPTURE_PADDING). Setup repair is 22% of the top's cells, most
of it buffering by timing-driven placement. No budget was changed for
these figures; they are data for a later area recovery.

6 Not checked
=============

The run was made on commit def755f. The commits after it change no RTL,
constraint or layout script. They add testbench checks for surviving
mutants, the top's views, the cell class pattern for the SRAM clock buffers
and documents. The tests added after the run were judged by the sign-off
command's bench and mutant checks alone (both levels pass), not by a new
whole run. The SRAM figures rest on typical-only views, so the top's slack,
power and IR drop on the SRAMs are estimates. DRC ran, as the sign-off
command runs it, on 190 of the top's 946 windows and 36 of the partition's
80, and LVS traced metal and vias to the pins, with no device extraction,
since the kit has no LVS deck.
