.. ----------------------------------------------------------------------------
.. 028_tx_spread.rst  Cause of the TX pin spread of release 1.1
.. ----------------------------------------------------------------------------

=============================================
Run 028: cause of the TX pin spread of 1.1
=============================================

1 Purpose
=========

The top's TX pin spread at SS rose from 5.7 ps in a lane group and 14.7 ps
across a port in release 1.0 (run 017) to 24.3 and 33.1 ps in release 1.1
(run 027). Both stay within the limits of 40 and 100 ps. This record finds
the cause by lane group. It compares the final databases of runs 016 and 017
(commit f0c7fde) with those of runs 026 and 027 (commit c2fc55d). No layout
was made.

2 Method
========

Each session read one build and one corner into the router's timer through
scripts/timing_load.tcl, with the functional constraints. The top was read
flat, its final netlist and SPEF with the partition's final netlist and SPEF
under each instance, as ``make clock_report`` reads it. The partition was
read alone from its final database with its final SPEF. For each TX pin of
ports 0 and 3 the session wrote the latest path with report_checks
(full_clock_expanded), the pin's arrival against the tx_fwd_clk rise at its
pin, and the worst setup and hold slack. A short script split each path into
the launch clock, the launch flop, the partition's output path and the top's
net, and listed the cells on each. The session scripts are not kept in the
repository. The flat readings repeat hau/lane_groups.rpt of both hand-offs
to 0.1 ps at both corners.

3 Cause
=======

The cause is in the partition. Its hold repair after global routing put
delay cells of three different delays on the 64 TX data outputs, between
the launch flop's output inverter and the output buffer. In release 1.0
every TX output carried two BUFx2 hold buffers, so the padding was the same
on every pin. In release 1.1, 41 data pins carry one HB1xp67, 15 carry one
HB2xp67 and 8 carry two HB1xp67. At SS the path from the launch flop's
output to the partition's output buffer takes 67 to 79 ps through one
HB1xp67, 93 to 96 ps through one HB2xp67 and 98 to 101 ps through two
HB1xp67. Lane group 1 is the only group whose pins all carry one HB1xp67,
and its spread stayed at 5.8 ps.

The partition's route log shows the step. At the global route estimate the
worst hold slack in shift mode at FF was -1.5 ps, at tx_data[32]. The repair
found 99 ends under its margin, inserted 94 hold buffers and resized 12
cells. The TX data cells are among these 94 (hold3857 to hold3944). ``make
hold_causes`` of run 026 counts the TX outputs under the cause "other". Their
estimated shift-mode hold slack at FF without the cells lies between -0.9
and -4.3 ps. With one HB1xp67 it is 11.6 to 15.1 ps, with one HB2xp67 18.5
to 20.2 ps and with two HB1xp67 22.6 to 23.5 ps. The 23 longer pads sit on
pins whose estimate without them lies between -3.2 and -4.3 ps, but one
HB1xp67 meets hold on single-cell pins down to -4.2 ps. One HB1xp67 would
therefore leave every pin well above the routed margin of 3 ps, and the
longer padding on 23 pins is not needed.

The launch clock and the top do not cause the spread. The tx_clk arrival at
the launch flops differs by at most 0.4 ps within a lane group in both
releases. The clock-to-output delay varies by up to 11 ps in both releases
alike, with the flop's load (INVx1 or INVx2). The forwarded clock arrives
17.7 ps earlier at SS in 1.1 than in 1.0 (240.2 against 257.9 ps), which
moves every pin alike and leaves the spread unchanged. The top's nets from
the partition pins to the die pins have wire delays of 0.4 to 0.9 ps in both
releases, with no detour. The top holds one output buffer on each TX net.
In 1.0 all 66 of a port were BUFx6f. In 1.1, 43 are BUFx3, set at the top's placement,
and 23 are BUFx6f. The BUFx6f pins are exactly those with the longer
padding in the partition. The smaller buffer adds about 4 ps to the early
pins, so the top narrows the spread from the partition's 28.2 ps to 24.3
ps. No hold, delay or other repair cell of the top lies on a TX net.

4 Report lines
==============

The latest path of the latest pin of port 0, tx_data_0[1], at SS in
release 1.1 reads as follows, in ps.

::

    u_port0/u_tx_launch/tx_data[1]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)   93.11
    u_port0/u_tx_launch/tx_data[1]$_SDFF_PP0_/QN  (SDFHx1_ASAP7_75t_R)  174.12
    u_port0/u_tx_launch/_135_/Y   (INVx1_ASAP7_75t_SL)                   187.32
    u_port0/hold3882/Y            (HB1xp67_ASAP7_75t_R)                  217.38
    u_port0/hold3937/Y            (HB1xp67_ASAP7_75t_R)                  255.79
    u_port0/output1776/Y          (BUFx6f_ASAP7_75t_SL)                  275.34
    output23144/Y                 (BUFx6f_ASAP7_75t_SL)                  293.85
    tx_data_0[1] (out)                                                   294.44

The same pin in release 1.0 passes two BUFx2 cells, hold4844 and hold7449,
between the inverter and the output buffer. The early pin tx_data_0[9] in
release 1.1 passes one HB1xp67 (hold3890) and a BUFx3 at the top, and
reaches its pin 26.3 ps before tx_data_0[1].

The hold causes report of run 026 gives the following lines for three pins,
slack at FF in ps, "wo" without the cells.

::

    cause   wire_um bufs func_sl func_rm func_wo shift_sl shift_rm shift_wo  load          endpoint
    other      0.08    1  121.19   15.59  105.60   11.76    15.59   -3.83  output1828/A  tx_data[9]
    other      0.22    1  128.81   22.98  105.83   19.38    22.98   -3.60  output1775/A  tx_data[19]
    other      0.27    2  132.95   27.55  105.40   23.52    27.55   -4.03  output1776/A  tx_data[1]

The partition's route log reads::

    6_1_groute_before slack shift_fast         1897.8         -1.5
    [INFO RSZ-0046] Found 99 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -1.490 | -48.401 | tx_data[32]
    [INFO RSZ-0132] Resized 12 instances.
    [INFO RSZ-0032] Inserted 94 hold buffers.

5 Spread by lane group
======================

The TX pin spread of port 0 by lane group is given in the following table,
in ps. The other three ports read within 0.3 ps of port 0. "Top" is the
top read flat, as in the hand-off's lane table. "Partition" is the partition
read alone from its final database. The cells are those between the launch
flop's inverter and the partition's output buffer on the group's pins.

=====  ========  ========  ========  ========  ==========  ==========  ========================================
Group  Top 1.0   Top 1.1   Top 1.0   Top 1.1   Partition   Partition   Cells in 1.1 (1.0: two BUFx2 each)
       SS        SS        FF        FF        1.0 SS      1.1 SS
=====  ========  ========  ========  ========  ==========  ==========  ========================================
0      5.5       24.3      2.6       11.9      5.5         28.2        7 one HB1xp67, 1 two HB1xp67
1      5.7       5.8       2.6       2.5       5.6         5.8         8 one HB1xp67
2      4.6       20.1      2.0       10.2      4.5         22.7        5 one HB1xp67, 3 one HB2xp67
3      4.3       19.7      2.1       10.0      4.3         22.4        7 one HB1xp67, 1 one HB2xp67
4      3.3       21.0      1.6       10.8      3.2         25.2        2 one HB1xp67, 4 one HB2xp67, 2 two HB1xp67
5      4.1       23.6      2.3       11.6      4.1         27.8        7 one HB1xp67, 1 two HB1xp67
6      5.4       22.6      2.1       11.5      5.6         26.6        3 one HB1xp67, 4 one HB2xp67, 1 two HB1xp67
7      3.6       23.3      1.5       11.8      3.3         27.1        2 one HB1xp67, 3 one HB2xp67, 3 two HB1xp67
ctl    2.1       3.7       1.0       1.6       1.9         3.6         2 one HB1xp67
Port   14.7      33.1      8.5       17.1      13.1        36.8
=====  ========  ========  ========  ========  ==========  ==========  ========================================

The partition's row of the README (5.2 / 10.4 ps in 1.0, 4.9 / 31.2 ps in
1.1) is read by ``make clock_report`` from the database after the tree
(5_cts.odb) with parasitics estimated from placement, before the route
stage's hold repair. On its final database the partition reads 5.6 / 13.1
ps in 1.0 and 28.2 / 36.8 ps in 1.1.

6 Fix
=====

The cause lies in the partition, so an ECO of the top cannot remove it. The
cells are u_portP/hold3857 to hold3869, hold3871 and hold3874 (HB2xp67, on
tx_data bits 32, 59, 34, 54, 61, 51, 35, 55, 39, 49, 20, 27, 57, 19 and 23)
and the second cells u_portP/hold3937 to hold3944 (HB1xp67, on bits 1, 38,
63, 58, 36, 62, 40 and 53), the same in each of the four instances. The fix
pads every TX output alike in the partition's flow, one HB1xp67 each, or
holds the TX outputs to one delay cell in the global-route repair. It needs
a new partition layout and new partition views, so it belongs on release
1.1's partition (commit c2fc55d, run 026) and ships with the first release
that rebuilds hau_port. A release that keeps the partition of 1.1 keeps this
spread. After such a fix the top's BUFx3 and BUFx6f mix would leave about
4 ps of spread of its own, which only a top build can even out.

7 Not checked
=============

The hold slack of the TX outputs with one HB1xp67 on the 23 late pins is an
estimate from the hold causes report, not a timed layout. No partition or
top was rebuilt, and no fix was tried. Shift mode was not read for the
spread, and the typical corner not at all. Ports 1 and 2 were read only
through the hand-off's lane table. Net lengths of the TX nets were not read
from the DEFs, and the wire delays stand for them. Why the repair chose HB2xp67
or a second cell on some pins and not others was not traced in the repair
itself.
