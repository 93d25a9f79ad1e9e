.. ----------------------------------------------------------------------------
.. 037_rebuild.rst  Release 1.3's first top, its timers compared, two repairs
.. ----------------------------------------------------------------------------

=====================================================================
Run 037: the top of release 1.3 from synthesis, G5 and the repair
=====================================================================

1 Purpose
=========

Release 1.3 takes the park point change into rtl/ and builds the top
again from synthesis (commits c6fa695 to d1bff79). Run 037 is the first
such build in the project's own build folder: synthesis, floorplan,
placement, clock tree, route and finish of both levels, then the sign-off
command's slack and electrical checks alone (``signoff run signoff/hau.toml
--only slack,electrical``) and the own checks of the top. The run judged
the placement of the slots' context copies, compared the router's timer
with the sign-off's (finding G5), and tried two changes of the flow,
attempts x1 and x2, on the same placement. x2 was kept (commit 97b8618).

2 Synthesis, placement and congestion
=====================================

Synthesis gave the partition 15,806 cells, and its final DEF is byte for
byte that of release 1.1's build (same MD5), so the partition's layout
repeats 1.1's. The top, now
synthesized with each cell named by its unit, gave 43,042 instances with
9,099 registers, 52.0% of the core by synthesized cells (target 52% +-1).
The stitch gave 14 chains of 649 or 650 flops, and the scan shift
simulation shifted all 78 chains of both levels with no mismatch.

The context copies are not fenced in by a region. Each slot's copy is
written on its allocation behind the slot's existing clock gate, like the
slot's port and direction, so the placer keeps it with the slot's other
registers in the slot table west of the tag macros. The commit's first
stage (160 registers, g_commit[*].group_context) sits between the slot
table and the park logic of the line tracker. On the placement estimate,
with ideal clocks, the slowest paths of the two-stage read are given in
the following table.

=============================================  ===========  =============
Path                                           Registers    Setup slack
=============================================  ===========  =============
Allocation into a slot's copy                  1,280        +180.6 ps
Slot copies into the first stage (by group)    160          +168.8 ps
First stage through the group mux to parked    32 parked    +253.3 ps
=============================================  ===========  =============

The router's global route ended with no overflow, its fullest gcell at
120% of what detailed routing fills and 5.1% of the die above 100% (release
1.1's top: 122% and 7.3%). ``make congestion_map`` routed the clock tree
DEF of both tops again with the open router. Its figures by region are
given in the following table, for this top and for release 1.1's top as
make rebuilt it for the start of release 1.2's ECO.

==============================  ==================  ==================  ==================
Region                          Mean use, 1.1       Mean use, 1.3       Gcells at 90%, 1.1 / 1.3
==============================  ==================  ==================  ==================
Slot table and tag macros       37.5%               44.1%               3.2% / 2.8%
Staging band                    64.1%               62.9%               16.9% / 10.0%
North band                      26.0%               31.2%               0.2% / 0.3%
==============================  ==================  ==================  ==================

The slot table's region carries more wire, as expected from 1,472 more
registers, but no more of it is near full, and the band above the
partitions is less crowded than at 1.1. No region constraint was needed.

3 First sign-off reading
========================

The sign-off's slack check read setup +25.1 ps and hold +0.4 ps, against
release 1.1's +48.5 and +6.1 ps and the ECO's +28.6 and +2.4 ps. The cell
area was 8,936.8 um2 (goal 9,032.8). The worst setup path is an engine
input into the write-data pull's outstanding counter:

::

    Startpoint: eng_wdp_req_ready (input port clocked by clk_core)
    Endpoint: u_wdata_pull.outstanding[3]$_DFF_P_
                                        0.0251   slack (MET)

Its budget counts from the register nearest the mean clk_core arrival
(436 ps at SS), and the counter's clock arrives 61 ps earlier. Timed in
one router session against release 1.1's routed top, the path's data
delay grew from 222 to 281 ps: two buffers named by setup repair stand in
its carry chain, and its full adders are LVT where 1.1 had SLVT ones. At
1.1 the global-route setup repair had resized 4,061 cells and lifted the
setup slack from +3.5 to +48.5 ps (run 025). Here the same repair reached
+25.0 ps and was taken back by the router because it cost hold slack.

The worst hold is the input eng_wdp_data[140] into its register in shift
mode at FF. The router's finish stage read +3.2 ps as its worst in shift
mode at FF, above its 3 ps routed margin, so the repair had left it.

4 Router against sign-off (finding G5)
======================================

The endpoint tx_start_3 and the endpoint above were timed stage by stage
with ``scripts/path_stages.tcl`` in the router and in the sign-off's timer,
on a copy of this build's routed top and of the sign-off's layout,
parasitics and library copies, and the rows were joined by
``scripts/path_stages_compare.py``. The sessions differ in how they load,
and their hold slack in shift mode at FF is given in the following table.

========================================  ==========  ==============  ==================================================
Session                                   tx_start_3  wdp_data[140]   Register that the port delays count from
========================================  ==========  ==============  ==================================================
Router, final timing (final_timing.tcl)   +14.99 ps   +1.36 ps        u_resp_xbar.g_edge[1].data[51]
Router, loaded as the finish stage        +12.74 ps   +4.73 ps        u_line_track.u_table.g_slot[146].slot_context[0]
Same, constraints read again              +15.94 ps   +2.39 ps        u_line_track.refault[12]
Sign-off's timer, its own loading         +57.11 ps   +0.43 ps        u_resp_xbar.g_stage[3].g_entry[1].data[52]
========================================  ==========  ==============  ==================================================

Port inputs. Every port delay counts from the register whose clock
arrival lies nearest the mean (the sign-off's ``at_mean_arrival``). The
route and finish stages read their constraints in ``load_scenes``, on a
checkpoint with no wires, so they pick that register on an unwired tree.
On the extracted tree at FF it lies 2.81 ps after the mean, and every port
input reads 3.37 ps more hold slack in those stages than in the final
timing, whose path stages agree with theirs to 0.001 ps. The routed repair
therefore saw eng_wdp_data[140] above its margin. The other 0.92 ps
between the final timing and the sign-off come from the two timers and
their extractions, about half each: the sign-off's extraction makes the
data path 1.29 ps shorter and the tree 4.7 ps later, and its timer carries
a late transition of 12.46 ps at the clock mux output where the router
carries 7.77 ps, which adds 1.13 ps to the next clock buffer. Derates,
uncertainty and CRPR are the same in both.

tx_start_3. At an output's hold check the router takes the reference
register's late clock arrival less the CRPR credit of the shared clock
path (357.7 less 3.8 ps), and the sign-off's timer takes its early arrival
with no credit (318.0 ps). The early and late readings account for 38.7
ps of the 42.1 ps between the two (worked out from the router's
arrivals), the different registers for 1.7 ps and the extractions for 1.7
ps. Release 1.2's -3.91 ps has the same cause: its report gives the
register's arrival as 374.68 ps with a CRPR credit of 4.22 ps, and run
036's sign-off read +44.2 ps at tx_start_3. The +2.43 and +7.06 ps of the
finding were the worst holds of the sign-off and the open timer at other
endpoints. The router is the pessimistic side here, so no margin or
constraint follows from it, and its repair pads such outputs.

Margin. Over the 784 endpoints within 20 ps of zero in the sign-off, in
shift mode at FF, the router's final timing read more hold slack than the
sign-off by the amounts in the following table (largest and median).

==========================  =====  ===============  ====================
Ends                        Count  Final timing     Constraints read again
==========================  =====  ===============  ====================
Port input to a register    61     1.90 / 0.34 ps   2.93 / 1.37 ps
Port input to a partition   74     -4.19 / -5.28    -3.15 / -4.25 ps
Scan hop                    334    4.68 / 0.49 ps   4.68 / 0.49 ps
Inner path                  315    2.71 / 1.22 ps   2.71 / 1.22 ps
==========================  =====  ===============  ====================

The 2.1 ps on which the 3 ps routed margin rested (floorplan notes,
section 10) does not hold on this top. The scan hops differ by up to 4.68
ps through the two extractions alone. By the notes' method (the largest
excess, 0.7 ps for flat timing, rounded up) the routed margin is 6 ps.

5 Attempts and the change kept
==============================

Both changes were put into one flow. The tree stage keeps 30 ps of setup
in hand instead of 10, since it is the first to time the port paths
against the built tree. The routed repair aims 6 ps of hold instead of 3
(section 4). Attempt x1 ran both from the placement above. Attempt x2 then
routed x1's clock tree again with the constraints read again after
extraction in the route and finish stages, for the top only, since the
partition keeps release 1.1's layout. The figures are given in the
following table.

==================================  ==============  ==============  ==============
Figure                              First build     x1              x2, kept
==================================  ==============  ==============  ==============
Sign-off setup slack, SS            +25.1 ps        +63.2 ps        +63.2 ps
Sign-off hold slack, FF             +0.4 ps         +1.8 ps         +3.8 ps
Router's final setup / hold         +24.0 / +3.2    +56.9 / +6.3    +56.9 / +6.3
Cell area                           8,936.8 um2     8,600.2 um2     8,601.1 um2
Setup repair cells                  1,724.9 um2     1,429.4 um2     1,429.4 um2
Hold repair cells                   1,429           1,542           1,557
SLVT share, final DEF               4.5%            4.6%            4.6%
Flat setup SS / hold FF             +30.1 / +7.5                    +56.9 / +7.1
==================================  ==============  ==============  ==============

With 30 ps in hand the tree stage's repair both sized up the slow paths
and sized down many others, so the area fell by 336 um2. In x1 the worst
hold was still eng_wdp_data[140] (+1.8 ps), which the routed repair read
at +6.3 ps through the register picked on the unwired tree. In x2 the
worst hold is eng_wdp_req_valid in shift mode at FF (+3.8 ps), a port
input that the router reads 2.5 ps higher. Release 1.1's +6.1 ps is not
reached: the routed margin covers the scan hops' 4.7 ps, while the port
inputs read up to 2.9 ps high after the second reading. The main build
was then made again at commit 97b8618, and its final DEF is byte for byte
x2's (same MD5). The partition's final DEF is byte for byte release 1.1's.

6 Not checked
=============

Only shift mode at FF was compared stage by stage, and func mode at FF by
the endpoints' slack. SS and TT were not compared. The route stage's own
pick was not reproduced, since the copy held no clock tree checkpoint.
Release 1.1's -2.34 ps at tx_start_3 was not compared stage by stage with
1.2's. The arc behind the sign-off's late transition at the clock mux was
not traced. The router session that compared the write-data path with
release 1.1's read parasitics extracted in that session and ran at a
lower clock insertion than the flow's timing of either top, so only the
difference between the two tops is taken from it. The congestion figures
come from the open router's own global route, not the flow's.
