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
scripts are those of commits 8194f96 (hold and setup repair) and fc530ad
and 3b784b7 (clock gating and power). No layout was changed.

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

3 Clock gating by unit
======================

``make clock_gating`` counts, for each unit, the flops of the synthesized
netlist (build/<design>/1_synth.v) and those whose clock pin is on a clock
gate's output, through buffers. A unit is the RTL instance that the flop's
hierarchical name begins with. The registers that hold their value under an
enable come from the RTL by a Yosys pass (flatten, opt_dff) and are matched
to the netlist's flops by name. Registers that one enable loads form one
group, so that per-slot state under one write enable counts as one group.
The check fails on every ungated group of 8 or more bits that
flow/<design>/ungated.txt does not list. Both lists are empty at 1.0, so
both levels fail, as expected. The figures of both levels are given in the
following table.

=======================================  =================  =================
Figure                                   hau_port, run 016  hau, run 017
=======================================  =================  =================
Flops                                    7,602              7,627
Behind a clock gate                      6,044 (79.5%)      2,239 (29.4%)
Clock gates                              70                 15
Ungated groups of 8 or more bits         13                 27
Flops in those groups                    243                3,102
Share that gating every group reaches    82.7%              70.0%
Ungated groups of fewer bits             18 (52 flops)      23 (57 flops)
Check                                    FAIL               FAIL
=======================================  =================  =================

The top gates 2,239 of its 7,627 flops behind 15 gates, and the partition
6,044 of its 7,602 behind 70. The partition's flops by unit are given in
the following table.

====================  ================  ======  ======  ======  ======  =======
Unit                  Module            Flops   Gated   Share   Held    Reach
====================  ================  ======  ======  ======  ======  =======
u_tx_link             hau_tx_link       4,066   3,348   82.3%   144     85.9%
u_tx_fifo             hau_tx_fifo       2,134   2,080   97.5%   0       97.5%
u_rx_fifo             hau_rx_fifo       618     520     84.1%   16      86.7%
u_rx_decode           hau_rx_decode     450     96      21.3%   83      39.8%
u_tx_build            hau_tx_build      167     0       0.0%    0       0.0%
u_tx_launch           hau_tx_launch     66      0       0.0%    0       0.0%
u_rx_capture          hau_rx_capture    66      0       0.0%    0       0.0%
Reset bridges, syncs  hau_reset_*       34      0       0.0%    0       0.0%
hau_port              hau_port          1       0       0.0%    0       0.0%
====================  ================  ======  ======  ======  ======  =======

Held is the flops of the unit's ungated groups of 8 or more bits, and reach
the share of the unit's flops that gating them would give. The top's flops
by unit are given in the following table.

====================  ================  ======  ======  ======  ======  =======
Unit                  Module            Flops   Gated   Share   Held    Reach
====================  ================  ======  ======  ======  ======  =======
u_line_track          hau_line_track    2,629   0       0.0%    1,656   63.0%
u_resp_xbar           hau_resp_xbar     1,748   1,668   95.4%   16      96.3%
u_deliver             hau_deliver       819     546     66.7%   97      78.5%
u_issue               hau_issue         713     0       0.0%    524     73.5%
u_chain               hau_chain         611     0       0.0%    560     91.7%
u_regs                hau_regs          489     0       0.0%    65      13.3%
u_wdata_pull          hau_wdata_pull    343     25      7.3%    41      19.2%
u_line_alloc          hau_line_alloc    185     0       0.0%    84      45.4%
u_cmd_split           hau_cmd_split     71      0       0.0%    59      83.1%
u_clock_reset         hau_clock_reset   19      0       0.0%    0       0.0%
====================  ================  ======  ======  ======  ======  =======

The top's ungated groups of 8 or more bits are given in the following
table, with the first register of each group and the number of others.
A per-slot group names the signals that most of its enables are made of.
The activity column gives the enable's toggle rate and duty in the workload
run of run 017, where the enable survives by name in the final netlist.

==============  ========================================  =====  ===========================================  ==========================
Unit            Register (group)                          Bits   Enable                                       Workload activity
==============  ========================================  =====  ===========================================  ==========================
u_chain         head                                      256    256 per-slot enables of alloc_valid,         not in the activity
                                                                 alloc_context, head_set_valid and
                                                                 second_context
u_chain         tail                                      256    256 per-slot enables of alloc_valid and      not in the activity
                                                                 alloc_context
u_chain         nonempty                                  32     alloc_valid, second_valid, second_walk,      not in the activity
                                                                 last
u_chain         queue_key and 1 more                      16     queue_push                                   not in the activity
u_cmd_split     line_address and 1 more                   43     eng_cmd_ready and line_take                  not in the activity
u_cmd_split     line_id and 3 more                        16     eng_cmd_ready                                97.8 M toggles/s, 59.3%
u_deliver       notice_address                            41     notice_valid                                 not in the activity
u_deliver       line_id and 3 more                        32     2 enables of complete_settled, line_valid,   not in the activity
                                                                 line_fresh, notice_ahead
u_deliver       line_slot                                 16     16 enables of take_valid, take_position      not in the activity
u_deliver       u_pick.g_turn.pointer                     8      u_pick.taken                                 not in the activity
u_issue         lreq_address and 5 more                   260    4 enables, one per port, of lreq_valid and   not in the activity
                                                                 tag_bound
u_issue         queue                                     256    256 enables of walk_push, walk_push_port,    not in the activity
                                                                 alloc_push, write_pointer
u_issue         s0_slot                                   8      select_open, select_valid                    not in the activity
u_line_alloc    alloc_address and 7 more                  68     line_take                                    not in the activity
u_line_alloc    prefetch                                  16     2 enables of line_take, reserve_valid        not in the activity
u_line_track    u_table.port and 1 more (write)           768    256 per-slot enables of alloc_hit            not in the activity
u_line_track    u_table.state                             768    256 per-slot write_enable                    not in the activity
u_line_track    u_table.commit_q_slot and 1 more          40     4 enables of load_even, load_odd             not in the activity
u_line_track    parked                                    32     32 enables of notice_valid, walk_end,        not in the activity
                                                                 walk_context
u_line_track    pending                                   32     resume_counted, pending_found, walk_state    not in the activity
u_line_track    u_retry_pick.g_turn.pointer               8      u_retry_pick.taken                           not in the activity
u_line_track    walk_slot                                 8      walk_state                                   not in the activity
u_regs          reg_rdata and 1 more (reg_ack)            33     request, serve                               not in the activity
u_regs          scratch                                   32     serve, write and the decoded word            not in the activity
u_resp_xbar     bank_pointer                              16     8 enables of bank_grant                      not in the activity
u_wdata_pull    skid_fields and 1 more                    25     incoming                                     not in the activity
u_wdata_pull    owner                                     16     16 enables of transfer and owner_write       not in the activity
==============  ========================================  =====  ===========================================  ==========================

Register names are those below the unit. The enables are given without the
units' synchronous resets, which the report lists with them. Only
u_cmd_split's eng_cmd_ready survives by name, as a port of the top. The
other enables are combinational nets that synthesis renames, and the
workload's activity file holds ports and cell pins only.

The partition's ungated groups of 8 or more bits are given in the following
table. None of their enables is in the workload activity.

==============  ========================================  =====  ===========================================
Unit            Register (group)                          Bits   Enable
==============  ========================================  =====  ===========================================
u_rx_decode     hold_slot, hold_ack, hold_status          64     4 per-entry enables of hold_insert
u_rx_decode     header_slot and 3 more                    19     header_beat
u_rx_fifo       read_binary, read_gray                    8      u_rx_decode.flush and empty
u_rx_fifo       write_binary, write_gray                  8      write_accept
u_tx_link       line_slot, line_sequence                  28     2 per-line enables of line_reserve
u_tx_link       wdp_req_id and 4 more                     24     present_load and wdp_req_valid
u_tx_link       wait_id and 3 more                        23     scan_reserve
u_tx_link       credit_limit, retry_limit, link_up        17     link_init_ack and link_valid
u_tx_link       ack_sequence, ack_index                   11     ack_stage_valid
u_tx_link       pull_sequence, pull_index                 11     pull_released and replay_now
u_tx_link       send_sequence, send_index                 11     replay_now and request_launch
u_tx_link       tail_sequence, tail_index                 11     in_valid
u_tx_link       init_timer                                8      lnk_up
==============  ========================================  =====  ===========================================

Yosys's enable fold (opt_dff) stops where a multiplexer feeds more than one
load, as in an array with two writes at variable indices. Bitwise
multiplexers are split per bit for the pass, and the report walks the
multiplexer tree behind each remaining flop for a branch back to its own
output. This finds u_chain.head and nonempty, u_issue.queue and
u_line_track.parked and pending, which synthesis also maps with enables.
The slot table's head and notice registers (512 flops) hold under no
enable that the pass finds, and synthesis maps them without one too. The
top's 70.0% is the reach of the rule as measured. It leaves out those two
registers, which the review counted among the slot table's 2,048 per-slot
flops.

4 Power by group
================

``make power_groups`` sums the per-instance power table of the sign-off
command's power check (build/signoff/<design>/power/instances.tsv) by the
cell classes of scripts/cell_class_rules.tcl on the final database. The
figures are the sign-off's own, on the workload run test=workload in
functional mode at TT with the final parasitics, 5.594 mW in run 016 and
105.5 mW in run 017. At the top the sign-off counts each partition at its
own level's power_mw and adds the limits' 3.0, 1.5 and 1.0 mW IR figure
of each SRAM to its Liberty power, and the report does the same. The groups
must add to the sign-off's power_mw within 0.5%, and the top's own power
(the total less its partitions and SRAMs) is held to 14.5 mW, the 1.1
target. The figures of both levels are given in the following table, in mW.

=============================  =========  ========  =========  ========  =======  ========
Group                          Level      Internal  Switching  Leakage   Total    Share
=============================  =========  ========  =========  ========  =======  ========
Clock network                  hau_port   0.683     0.845      0.007     1.536    27.5%
Registers                      hau_port   2.628     0.108      0.003     2.739    49.0%
Logic                          hau_port   0.318     0.499      0.003     0.821    14.7%
Repair buffers                 hau_port   0.143     0.272      0.002     0.416    7.4%
Port buffers                   hau_port   0.037     0.043      0.003     0.082    1.5%
Total                          hau_port   3.809     1.767      0.018     5.594    100.0%
Clock network                  hau        1.819     2.720      0.003     4.542    4.3%
Registers                      hau        7.412     0.089      0.003     7.504    7.1%
Logic                          hau        0.296     0.435      0.025     0.756    0.7%
Repair buffers                 hau        1.122     2.130      0.087     3.339    3.2%
Port buffers                   hau        0.096     0.092      0.009     0.196    0.2%
SRAMs, Liberty                 hau        37.192    0.144      1.418     38.753   36.7%
SRAMs, IR figure               hau                                       28.000   26.5%
Partitions (4 x 5.594)         hau        15.237    7.068      0.073     22.377   21.2%
Total                          hau        63.173    12.677     1.618     105.467  100.0%
=============================  =========  ========  =========  ========  =======  ========

Logic includes the tie cells. Taps, fill and decap cells draw no power in
the table. The repair buffers split as given in the following table, in mW.

=============================  ==========================  ==========================
Repair                         hau_port, cells / mW        hau, cells / mW
=============================  ==========================  ==========================
Hold                           4,970 / 0.092               7,235 / 0.432
Setup                          1,348 / 0.324               15,736 / 2.741
Electrical                     1 / 0.000                   824 / 0.166
=============================  ==========================  ==========================

The clock network splits into the clock tree (0.610 + 0.842 + 0.003 =
1.455 mW at the partition, 4.510 mW at the top) and the clock gates
(0.081 and 0.032 mW). The SRAMs' Liberty power is 24.066 mW for the eight
fakeram_256x128, 11.696 mW for the two fakeregfile_128x64 and 2.991 mW
for the fakeram7_256x32, almost all of it internal power. Both levels'
groups add to the sign-off's power_mw with no difference at three
decimals. The checks of both levels are given in the following lines.

::

    hau_port  PASS  power_sum: groups add to 5.594 mW, sign-off power_mw 5.594 mW, 0.00% apart (at most 0.5%)
    hau_port  own_power: 5.594 mW, no bound at this level
    hau       PASS  power_sum: groups add to 105.467 mW, sign-off power_mw 105.467 mW, 0.00% apart (at most 0.5%)
    hau       FAIL  own_power: own power 16.337 mW (at most 14.5 mW)

The top's own power is 16.337 mW, 1.84 mW over the 1.1 target, as
expected at 1.0. Of it, the registers take 7.50 mW, the clock network
4.54 mW and the repair buffers 3.34 mW. The SRAM figures rest on
typical-only views and the limits' IR figure, so they are estimates, and
so is the top's total.
