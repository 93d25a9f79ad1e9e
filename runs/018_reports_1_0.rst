.. ----------------------------------------------------------------------------
.. 018_reports_1_0.rst  Repair and power reports on release 1.0
.. ----------------------------------------------------------------------------

==========================================
Run 018: repair and power reports on 1.0
==========================================

The reports of this record were run on the final databases of release 1.0,
runs 016 (hau_port) and 017 (hau) on commit f0c7fde, and on the parasitics
that those sign-off runs extracted. The RTL, constraints and flow of
f0c7fde equal those of 13662ec, from which 1.0 is rebuilt. The report
scripts are those of commit a022d4d. No layout was changed.

1 Hold repair by cause
======================

``make hold_causes`` sorts every hold buffer (instance name hold followed by
digits) by the cause of the path that it pads. Each mode is timed in a
session of its own at FF, with the FF parasitics of the sign-off run, the
8 ps hold uncertainty and the 5% OCV derates of the mode's SDC. The top reads
each partition through its fast view, as the flow does.

1.1 Method
----------

Hold buffers that drive one another form a tree, and each pin past the last
buffer of a branch is a padded load. For a flop or macro pin the load is the
endpoint itself. For a gate input it is counted once, with the worst
endpoint behind it. The causes are tried in this order.

===============  ==============================================================
Cause            Padded load
===============  ==============================================================
Scan hop         SI pin of a scan flop, on a tree fed by a flop's QN pin
Input budget     worst path starts at an input with the level's own minimum
                 budget (partition core_rst, lreq, wdp and scan_in inputs, top
                 eng, reg and scan_in inputs)
RX data          top only, path from an RX input ending at a partition pin
SRAM input       path ends at an SRAM pin
Other            every other load
===============  ==============================================================

The slack without the buffers is an estimate. Each load's worst hold path in
each mode is taken with its buffers, and the delays of the hold buffers on
it and of the wires that leave them are subtracted. The wire into the first
buffer is kept in place of the direct wire that would join the driver to
the load. The change of the driver's load and of the slew at the endpoint is
not modelled, and no buffer was removed for a second timing. A load fails
when its estimate is below 0 ps in a mode. A buffer takes the cause of the
load with the worst estimate among those that it feeds.

1.2 Figures
-----------

The figures of the partition (run 016) are given in the following table.
Slack is the worst estimate without the buffers, in ps.

==============  =======  ========  ======  =========  ==========  ==========  ========
Cause           Buffers  Area um2  Loads   Fail func  Fail shift  Fail any    Slack
==============  =======  ========  ======  =========  ==========  ==========  ========
Scan hop        3,904    288.7     3,865   64         64          64          -15.6
Input budget    724      63.0      336     330        326         330         -17.4
Other           342      27.3      263     0          76          76          -10.5
Total           4,970    379.1     4,464   394        466         470
==============  =======  ========  ======  =========  ==========  ==========  ========

The partition has no RX data or SRAM cause. Of its input budget buffers,
the wdp_data inputs take most (256 loads). The largest rows of other are the
rx_data inputs in shift mode, where their minimum budget is 0 ps (64 loads),
and the tx_data outputs (64 loads).

The figures of the top (run 017) are given in the following table.

==============  =======  ========  ======  =========  ==========  ==========  ========
Cause           Buffers  Area um2  Loads   Fail func  Fail shift  Fail any    Slack
==============  =======  ========  ======  =========  ==========  ==========  ========
Scan hop        1,576    133.5     824     141        141         141         -24.7
Input budget    2,810    240.4     460     414        441         441         -64.3
RX data         1,156    100.0     285     0          220         220         -59.9
SRAM input      268      20.8      205     14         14          14          -19.3
Other           1,425    120.6     901     20         21          21          -44.4
Total           7,235    615.3     2,675   589        837         837
==============  =======  ========  ======  =========  ==========  ==========  ========

At the top the eng_wdp_data inputs give 275 of the input budget loads. The
RX data padding is needed in shift mode only. The largest rows of other are
logic into flops (467 loads) and the partitions' rsp_chunk_data outputs
into the top's flops (269 loads). The SRAM figures rest on the typical-only
SRAM views and are estimates.

The hold share check (``HOLD_SHARE_MAX``, 5% of the standard cells by
default) fails at both levels, as expected at 1.0. The report's own lines
are given below. ``HOLD_CHECK=0`` runs the report without the check.

::

    FAIL  hold_share: 20.4% of 24366 standard cells are hold buffers (4970), at most 5%
    FAIL  hold_share: 10.0% of 72357 standard cells are hold buffers (7235), at most 5%

1.3 Scan hops by wire length
----------------------------

The length of a hop is the Manhattan distance from the QN pin to the SI
pin. The following table gives the padded hops of each level by length, and
how many meet hold without their buffers by the estimate above.

==============  ================  ================  ================  ================
Length um       hau_port hops     hau_port meet     hau hops          hau meet
==============  ================  ================  ================  ================
0 to 5          3,860             3,797             752               622
5 to 10         4                 4                 40                29
10 to 20        1                 0                 14                14
20 to 50        0                 0                 18                18
Total           3,865             3,801             824               683
==============  ================  ================  ================  ================

Nearly every padded hop is shorter than 5 um, so the chains are already
ordered by location, and 98% of the partition's padded hops and 83% of the
top's meet hold on their own wire. The padding of these hops follows the
flow's hold margin rather than the hop. The failing hops are short ones, and
every hop of 10 um or more at the top meets hold alone. What sets a failing
hop apart from a passing one of the same length is then its two flops'
clock arrivals and cells, which this report does not measure.

1.4 Not checked
---------------

The slack without the buffers was not timed again on a netlist without
them. The count of failing loads is an estimate that can be off by the
driver's load change and by the wire detours that the buffers made.

2 Setup repair by cause
=======================

``make setup_causes`` groups every setup repair cell (rebuffer, split, clone
and remap followed by digits) and every gate whose drive differs from the
synthesized netlist's cell of the same name. Timing-driven placement names
its buffers in the same way, so they count here. Functional mode is timed at
SS with the SS parasitics of the sign-off run. The slack of a group is the
worst setup slack of the paths through the output pins of its cells.

2.1 Method
----------

The net that synthesis left is traced from its driver, through repeaters
and port and electrical repair buffers, to its sinks past the last
repeater. Its length is the half perimeter of the driver's and sinks' pins.
A repeater net of 16 sinks or more counts as fanout buffering, and every
other one under long nets, whatever its length. A net is named by its input
port, by a port or macro pin among its sinks, by its own name, or by the
first named flop, port or macro pin past its sinks (shown as "to").

2.2 Figures
-----------

The totals of both levels are given in the following table, with the
worst slack in ps.

==========================  ==================  ============  ==================  ============
Group                       hau_port cells/um2  Slack         hau cells/um2       Slack
==========================  ==================  ============  ==================  ============
Repeaters on long nets      244 / 12.2          +167.9        10,314 / 998.0      +51.3
Fanout buffering            783 / 73.1          +145.2        4,264 / 451.8       +79.1
Remapped gates              321 / 41.2          +145.2        1,158 / 122.2       +62.3
Gate sizing                 509 / 66.4          +90.7         2,598 / 308.7       +74.0
==========================  ==================  ============  ==================  ============

The sized gates grew from 58.1 to 66.4 um2 at the partition (+8.3 um2) and
from 260.6 to 308.7 um2 at the top (+48.1 um2). A further 1,378 and 5,593
gates changed threshold only. The repeaters on the scan enable net (353 at
the partition, 513 at the top) lie on no constrained path in functional
mode and have no slack, as have 21 other repeaters at the top. The
partition's worst slack of +90.7 ps is the tx_data output check against
tx_fwd_clk. The repair cells of run 016 came to 1,348 / 126.5 um2 and those
of run 017 to 15,736 / 1,571.9 um2.

The largest long-net groups of the top are given in the following table.
Length is the half perimeter in um, as largest and mean.

===========================================  =====  =====  ========  =====  =====  ======
Group                                        Nets   Cells  Area um2  Max    Mean   Slack
===========================================  =====  =====  ========  =====  =====  ======
Partition pins u_port*/wdp_data              256    1,716  203.4     441.8  422.3  +156.0
To the response banks' wd_in                 515    1,360  139.1     211.6  111.3  +136.6
Response banks' wd_in                        750    1,148  102.8     113.5  65.4   +99.6
To u_deliver.skid_data                       403    573    55.0      163.2  80.9   +103.8
Partition pins u_port*/rsp_chunk_data        293    464    45.1      226.6  117.9  +408.2
To u_resp_xbar.g_edge.data                   276    317    27.3      236.6  40.8   +132.5
Tag tables' wdata_in                         56     308    29.5      303.7  265.0  +122.9
To u_line_track.u_table.state                289    303    24.0      152.5  19.5   +114.3
To the eng_rdr_data outputs                  199    245    20.6      149.1  76.6   +158.4
Response banks' rd_out                       95     238    25.2      147.8  109.4  +103.8
===========================================  =====  =====  ========  =====  =====  ======

Each wdp_data net carries one bit of the top's write data to the same pin
of all four partitions, about 420 um along the partition row, and its
repeaters keep +156 ps of slack. The eng_wdp_data inputs are not among the
groups of 1% of the repeaters or more. The largest fanout groups of the top
are the nets into the line tracker's table state (838 cells, up to 3,024
sinks, +114.1 ps), the scan enable (513 cells) and the nets into the same
table's notice vector (364 cells, +99.1 ps).

2.3 Not checked
---------------

The net length is the half perimeter, not the routed length. The names of
nets that synthesis left unnamed come from the first named pin past them,
which can be a flop a few gates further. Shift mode was not timed for this
report.
