.. ----------------------------------------------------------------------------
.. integration.rst  Ankobra-HAU notes for chip integration
.. ----------------------------------------------------------------------------

==============================
Ankobra-HAU integration notes
==============================

1 Design
========

Ankobra-HAU is a hard block of the accelerator die, built in ASAP7 standard
cells with eleven SRAMs. The chip places one instance of the top ``hau``. It
holds the four hardened link-port partitions ``hau_port`` (``u_port0`` to
``u_port3``), which are integrated inside the top and are not placed by the
chip. The engines connect at the north edge, the register requester and the
test controller at the west edge, and four link PHYs at the south edge. The
die of run 015 is 421.20 by 218.16 um.

The ports and their protocol rules are given in the Ankobra-HAU interface.
The clocks, resets and modes are specified in the Ankobra-HAU specification,
section 2.

Timing is closed at the slow corner (SS, 0.63 V, 100 C), and hold also at
the fast corner (FF, 0.77 V, 0 C), with 5% OCV derates on cells and wires.
The sign-off of runs 014 and 015 timed the typical corner (TT, 0.70 V,
25 C) as well, with positive setup and hold slack in both modes. Every
figure below names the run or report that gave it.

The hand-off of release 1.0 comes from the release runs 016 (partition) and
017 (top) on commit f0c7fde. Their layouts repeat those of runs 014 and 015
exactly. The cell area, wire length, slack, power and IR figures of the
sign-off command and the figures of every own check are the same, so the
figures of runs 014 and 015 below hold for the release as well.

Release 1.1 (runs 026 and 027 on commit c2fc55d) keeps the ports, pins,
outlines, clocks and budgets of release 1.0, with two changes that an
integrator sees. The partition counts on the top's data arriving at its
top-facing inputs no earlier than 20 ps after its mean clock arrival
(section 4.4), and most registers now stand behind clock gates (section
6.1).

Release 1.2 (runs 035 and 036 on commit 63f97e4) changes the top by a
functional ECO on release 1.1's routed top: a context is parked at its
page-fault commit (Ankobra-HAU specification, section 5.7, and interface,
section 2.3). Ports, pins, pin order, outline, placement and the clock tree
of release 1.1 are kept, except where the frozen check's exceptions name a
change, and the partition is release 1.1's. What an integrator sees is the
park point and the top's new timing. The top's verdict with the release
bars is SIGNOFF FAIL on two of the ECO's own goals (section 8.3). The
timing, power and tables of the 1.2 hand-off are given in the README and in
the release notes, section 1.3. The clock figures of section 3.1 and the
hand-off records of sections 9.2 to 9.6 are those of release 1.2, from the
build and hand-off of runs 035 and 036. Section 6.1 gives release 1.2's
clock gating. Other figures below are those of release 1.0 where a section
names run 014, 015, 016 or 017.

Release 1.3 (runs 039 and 040 on commit 4d8de89) takes that change into
the base design and builds both levels again from synthesis. The
partition is release 1.1's, byte for byte. What an integrator sees beside
the park point is the top's scan ports: fourteen chains of the top's own on
scan_in[13:0] and scan_out[13:0], and the partitions' chains moved to
scan_in[77:14] (section 7.1). Both levels give SIGNOFF PASS with the release
bars (section 8.3). The clock figures of section 3.1, the clock gating of
section 6.1 and the hand-off records of section 9 are those of release
1.3, from the build and hand-off of runs 039 and 040, where they name
those runs.

Release 1.4 (commit 75bff38) mends five faults of release 1.3 and builds
both levels again from synthesis, the partition included. Ports, pins and
outline are unchanged. What an integrator sees at the pins is given in the
following table.

==================================  ================================================================
Behaviour                           Release 1.4
==================================  ================================================================
Retried line, one request credit    Sent again as soon as the port has the credit back
Core reset, TX pins                 tx_valid_P low from the 13th tx_clk_P edge after rst_core_n
                                    falls, and no beat that the port did not build
Undefined opcode, good CRC          NAKed like a bad CRC, not counted in PORT_ERRORS_P
Fault notice                        Ahead of every transfer of its context not yet presented
Rates                               18 link cycles a line on each port and 4 core cycles a line on
                                    the read return, on one context's backlog and on single-line
                                    reads of many contexts too
==================================  ================================================================

The figures of release 1.4 are those of the README and of the release
notes, section 1.3, from the release runs 043 and 044. The hand-off of
release 1.4 passed its SDC comparison and stopped at its view accuracy
check on one row, a scan input path of port 3 in func mode that the
partition's view does not time (release notes, section 1.5). Sections
3.1, 6.1, 7.1 and 9 therefore still give release 1.3's records, apart
from the latency and throughput table of section 9.

2 Hand-off views
================

The views of both levels are built by ``make handoff`` from a clean checkout
of the repository into build/handoff, and are not kept in the repository.
Each level has a folder of its own, hau/ or hau_port/. The files are listed
in the following table, where LEVEL is hau or hau_port.

==========  ===============================  ==================================================
View        Files                            Contents
==========  ===============================  ==================================================
GDS         LEVEL/final.gds                  Layout of the level. The partitions are merged
                                             into the top, and the SRAMs stay empty cells,
                                             since the kit has no layout of them.
LEF         LEVEL/LEVEL.lef                  Abstract of the routed level: outline, pins,
                                             supply pins, and obstructions over every layer
                                             that the level uses
Liberty     LEVEL/LEVEL_slow.lib,            Timing model of the routed level in func and
            LEVEL/LEVEL_fast.lib,            shift mode at the slow and the fast corner, and
            hau_port/hau_port_typical.lib    for the partition also at the typical corner
                                             (TT, 0.70 V, 25 C)
Netlist     LEVEL/final.v                    Verilog netlist of the routed level, with scan
                                             chains stitched
SPEF        LEVEL/final.spef                 Parasitics extracted from the routed level
SDC         LEVEL/LEVEL_MODE_CORNER.sdc      Stand-alone constraints, one file for each of
                                             the modes func and shift at each of the corners
                                             slow and fast, four for each level (section 9.1)
Timing      LEVEL/final_timing.rpt,          The flow's final slacks of each mode and corner,
            LEVEL/sta_compare.rpt,           the hand-off SDC's check (section 9.2), and the
            hau/view_accuracy.rpt            partition's views against flat timing (9.3)
Tables      hau/lane_groups.rpt,             RX capture slack and TX pin spread for each port
            hau/latency.rpt                  and lane group at SS and FF (section 9.6), and
                                             the testbench's latency and throughput figures
Manifest    manifest.txt                     Level, size and SHA-256 of each file, with the
                                             layout runs and the commit (section 9.5)
==========  ===============================  ==================================================

The LEF and the Liberty views of both levels are written by ``make views``
(flow/stages/views.tcl) from the level's final database. The LEF is an
abstract in which every layer that the level uses is blocked over the whole
outline, except at the pins.

Each corner's Liberty view is written in a session of its own, so that
every arc is that corner's own, with parasitics extracted from the routed
layout and clocks propagated through the built trees. The session reads a
copy of the level's functional constraints in which set_driving_cell is left
out, so the clock ports carry no driver delay in their arcs. In the copy,
test_mode and scan_en are left free and test_clk is a clock of 10 ns. The
top's copy also leaves out the case analysis that holds test_clk low, and
the partition's copy the input delay on test_clk. The arcs therefore cover
both the func and the shift mode, and the chip's timer selects a mode by
case analysis on test_mode and scan_en.

The model is written by OpenROAD's write_timing_model, which leaves out path
exceptions given with -through or -to. On the paths that such an exception
covers, the model can be tighter than the block's own timing. In the top's
functional constraints these are the 900 ps bound and the hold exemption on
the scan outputs. A failure on such a path at the chip is checked against
the block's own constraints before it is fixed.

There is no stand-alone SDC and no top-level Liberty view for the typical
corner. The partition's typical view is handed off because the top's
sign-off times the typical corner too. The SRAMs have a typical view only,
which the sessions of the top's slow and fast views read with the derates
of section 8.1.

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The clock pins are listed in the following table. All of them except
tx_fwd_clk_P are inputs. All clocks are asynchronous to each other except
tx_fwd_clk_P to its tx_clk_P.

===============  =======================================  ==========================  ======
Clock            Pin                                      Source                      Period
===============  =======================================  ==========================  ======
clk_core         North, at 210.6 um, the edge's middle    Chip PLL                    941 ps
rx_clk_P         South, RX control group of port P        Forwarded by PHY P          1.0 ns
tx_clk_P         South, TX control group of port P        PHY P's transmit PLL        1.0 ns
tx_fwd_clk_P     South, TX control group, output          tx_clk_P inverted inside    1.0 ns
                                                          partition P
test_clk         West, with the test and scan pins        Test controller             10 ns
===============  =======================================  ==========================  ======

The setup uncertainty is 28 ps on clk_core and 30 ps on the link clocks and
test_clk. The hold uncertainty is 8 ps on every clock. rx_clk_P and tx_clk_P
run as plain wires from the pin to the partition's pin, with no buffer at
the top, because the partition's own trees take the whole insertion limit.

The clock figures of release run 047 on commit cf26271 are given in the
following table, beside those of release 1.3's run 040. They come from
``make clock_report`` on the routed netlists and parasitics of each
release read flat, at SS (the top's clock_slow.rpt) and, in the last row,
at FF (clock_fast.rpt). The TX rows equal hau/lane_groups.rpt of the
hand-off.

=====================================  ===============  ===============  =============
Figure                                 Run 040 (1.3)    Run 047 (1.4)    Limit
=====================================  ===============  ===============  =============
clk_core insertion from the pin        445.6 ps         450.9 ps         595 ps
clk_core skew                          51.2 ps          98.9 ps          100 ps
rx_clk insertion, pin to capture flop  89.6 ps          88.4 ps          120 ps
rx_clk skew in a lane group / a port   0.2 / 4.7 ps     0.3 / 3.8 ps     20 / 40 ps
TX pin spread in a lane group / port   24.3 / 33.1 ps   7.6 / 17.6 ps    40 / 100 ps
TX pin spread at FF                    11.9 / 17.1 ps   3.2 / 8.0 ps
=====================================  ===============  ===============  =============

The clk_core skew counts the SRAM clock pins. Release 1.4's latest pin is a
register of the line tracker's table, and its earliest the clock of the
link table, 51.7 ps before the earliest flop at SS. The tree stage's SRAM
balancing moved the link table's feed up one level of the tree, from
455.0 to 382.5 ps at placement, and the weakest buffer of its list left it
at 376.7 ps, under the window of 435.7 to 474.3 ps that the flops set
(runs/045_view_bounds.rst). The flops alone arrive from 403.7 to 450.9 ps
late, 47.2 ps of skew. Setup into the link table and the sign-off hold of
its inputs are met.

Release 1.4 builds the partition again. Its TX pins spread 2.8 / 11.0 ps
at the partition's own pins in run 046, and up to 7.6 / 17.6 ps at the
top's pins. What the top adds was not traced in this release.

3.2 Resets
----------

The reset inputs are rst_core_n on the west edge, and rx_rst_n_P and
tx_rst_n_P on the south edge. All are active low and asynchronous at the
pin, and each is synchronized inside the block. rst_core_n resets clk_core
in the top and in all four partitions, which leave reset in the same cycle.
rx_rst_n_P and tx_rst_n_P are synchronized inside partition P.

Every register of the block has a synchronous reset, so a reset takes effect
only while its clock runs. A reset is held for at least 16 cycles of its own
clock, with that clock running. The PHY keeps rx_clk_P and tx_clk_P running
through its own resets and through a core reset, because a core reset also
clears the link-clock side of every port's FIFOs. The entry and exit cycles
are given in the Ankobra-HAU interface, section 5.

What a reset of each domain alone does is given in the following table,
after the Ankobra-HAU specification, section 2.2.

===============  ===========================================================================
Reset alone      Effect
===============  ===========================================================================
rst_core_n       The top's slots, tables, queues and counters and the ports' clk_core
                 logic are cleared, and both FIFOs of every port with them. All lines
                 in flight are lost, and the engine drops its own state of outstanding
                 commands. Each port runs link initialization before it accepts a line.
rx_rst_n_P       Port P's RX capture and RX FIFO are cleared, and the packet in progress
                 is lost. The port sends a NAK on the next sequenced packet, or the
                 host's time-out starts a replay. No line is lost.
tx_rst_n_P       Port P's TX launch and TX FIFO are cleared. The packet in progress is
                 cut short and fails the host's CRC check. The port replays from its
                 replay buffer, starting at a packet boundary. No line is lost.
===============  ===========================================================================

No port accepts a transfer while the logic behind it is in reset. During a
core reset eng_cmd_ready, eng_rsm_ready, eng_wdp_req_valid, eng_rdr_valid
and reg_ack are low, and every tx_valid_P is low from the 13th tx_clk_P edge
after rst_core_n falls (interface notes, section 5). At power-up all resets are asserted
together. The engine's reset is best driven from the same source as
rst_core_n, since the engine must drop its outstanding commands at every core
reset. A reset of the host's link state needs a core reset of the block.

3.3 Modes
---------

The block has two modes, set by two static pins. They are given in the
following table.

=======  =========  =======  ============================  ============================
Mode     test_mode  scan_en  Clocks                        Held low
=======  =========  =======  ============================  ============================
func     0          0        clk_core, rx_clk_P, tx_clk_P  test_clk
shift    1          1        test_clk at 100 MHz           clk_core, rx_clk_P, tx_clk_P
=======  =========  =======  ============================  ============================

In shift mode a clock mux puts test_clk on every clock root: one at the top
for clk_core, and one each for rx_clk and tx_clk in every partition. scan_en
selects the scan input of every flop and opens every clock gate. Each mux is
an AND-OR gate, so test_mode is changed only while the clocks on both of its
inputs are stopped. Scan shift destroys the functional state, so all resets
are asserted after a scan test and before functional use. Scan capture is
not a mode of the hand-off and has no constraints of its own.

4 Ports and timing budgets
==========================

4.1 Budgets by edge
-------------------

The port budgets of the source constraints (constraints/hau_func.sdc and
constraints/hau_shift.sdc) are given in the following table, in ps. Every
input is driven by a BUFx2_ASAP7_75t_R and every output loads 5 fF, and other
drivers or loads are checked at the chip.

======  ======================================  ==================  =============  ===========
Edge    Ports                                   Reference           Input delay    Output
                                                                    min / max      delay
                                                                                   min / max
======  ======================================  ==================  =============  ===========
North   eng_* inputs                            clk_core, mean      0 / 450
North   eng_* outputs                           clk_core, mean                     0 / 400
West    reg_req, reg_write, reg_address,        clk_core, mean      0 / 450
        reg_wdata
West    reg_ack, reg_rdata                      clk_core, mean                     0 / 450
South   rx_data_P, rx_valid_P, rx_start_P       rx_clk_P, pin       150 / 450
South   tx_data_P, tx_valid_P, tx_start_P       tx_fwd_clk_P, pin                  -350 / 350
Any     Shift mode: inputs other than the       test_clk, mean      0 / 3000       0 / 3000
        clocks, test_mode and scan_en, and
        every output
======  ======================================  ==================  =============  ===========

The asynchronous pins have no clock. rst_core_n, rx_rst_n_P and tx_rst_n_P
reach only their synchronizers, and each path is bounded to 900 ps with no
hold check. In func mode the scan inputs and outputs are bounded in the same
way, since the tester neither drives nor samples them. The bound of
rst_core_n and of the scan outputs counts the data delay alone
(-ignore_clock_latency). The bound of the PHY resets and the scan inputs
ends at a flop inside a partition and counts the clock latency at that flop,
because a partition's Liberty view holds its own clock tree inside the
pin's setup arc, where -ignore_clock_latency cannot take it out. Read
with the views, the top then times these inputs as it does flat (section
9.3). test_mode and scan_en are static and are timed by case analysis.

The south budgets count from the clock edge at the pin. RX data changes 150
to 450 ps after the rx_clk_P rise. TX data is launched at the tx_clk_P rise
and is valid from 350 ps before to 350 ps after each tx_fwd_clk_P rise. The
block meets its RX skew and TX spread targets at its pins, so the chip keeps
the wires between the block and the PHY short and matched within each lane
group, because any mismatch there adds directly to those figures.

The north, west and shift budgets count from the mean clock arrival at the
block's registers, not from the clock pin. The sign-off clocks check holds
every register on such a port path close to that mean at every corner. The
chip's clock tree must therefore clock the engine's flops and the register
requester's flops with an insertion delay equal to the block's mean clk_core
arrival, counted from the point of the chip's tree that drives the clk_core
pin. The stand-alone SDC of each corner carries that arrival as a number
(section 9.1).

4.2 Pins and layers
-------------------

The pins are placed by flow/hau/pins.tcl from the spans in
flow/hau/settings.tcl (PIN_SPANS). The spans on the die of run 015 are given
in the following table, counted from the west end of the north edge and from
the south end of the west edge.

=====  ==============================================  =====================  =====
Edge   Ports                                           Span (um)              Layer
=====  ==============================================  =====================  =====
South  rx_*_P, tx_*_P (137 for each port, 548)         Below partition P      M3
North  eng_cmd_*, eng_rsm_* (66)                       21.1 to 75.8           M5
North  eng_wdp_* (282)                                 75.8 to 202.2          M5
North  clk_core                                        210.6                  M5
North  eng_rdr_* (276)                                 219.0 to 400.1         M5
West   test_clk, test_mode, scan_en, rst_core_n,       89.4 to 157.1          M4
       scan_in, scan_out (160)
West   reg_* (83)                                      157.1 to 213.8         M4
=====  ==============================================  =====================  =====

Each group is spread evenly over its span in index order. Every west pin
stands above the partition row, so that no wire passes the row's ends.

Each south pin stands straight below the partition pin that it connects to,
on the same layer and at the same x, and covers the outer half of the
2.16 um core margin. The partition's own pin plan sets the order. The RX
pins take the west half of the partition and the TX pins the east half.
Each half is cut into nine equal slots, lane groups 0 to 3, the control
group, then lane groups 4 to 7. A lane group holds bits 8g to 8g+7 in
ascending order. The RX control group is rx_rst_n_P, rx_valid_P, rx_clk_P and
rx_start_P, and the TX control group holds tx_rst_n_P, tx_valid_P, tx_clk_P,
tx_fwd_clk_P and tx_start_P. Partition P spans x = 19.008 + 97.2P to
110.592 + 97.2P.

4.3 Engine rules
----------------

The engine must follow the Ankobra-HAU interface, section 2, in full. The
rules below are those most easily missed when an engine is connected:

- Pull data returns exactly four beats for each accepted pull request, in
  request order, with no ready.
- After a core reset the engine returns no data for pull requests that it
  accepted before the reset.
- Pull requests and pull data are served without waiting for the command,
  resume or read return channels.
- The data of a write line stays available from the command's acceptance
  until the line's write completion, because a replay pulls it again.

4.4 Partition boundary
----------------------

The partition boundary lies inside the top and needs nothing from the chip.
It is given here because the top's views rest on it. The partition's ports
are listed in the Ankobra-HAU specification, section 6. All its signal pins
are on M3, the link pins on its south edge and the top-facing pins on its
north edge. Every top-facing port is registered inside the partition. The
top takes 60% of the clk_core period (565 ps) from its own register to a
partition pin, counted from the mean arrival. In shift mode its share is
3.0 ns of the 10 ns test_clk period. The partition counts on the top's data
arriving at its top-facing inputs no earlier than 20 ps after its mean
clock arrival, in both modes, and ``make boundary_arrival`` checks the top
against that minimum in flat timing at FF (doc/floorplan.rst, section 10).
The top's flow repairs the partitions' scan inputs to a larger hold
margin for it, since the views alone let them arrive earlier in shift mode.

5 Floorplan and placement
=========================

5.1 Outline
-----------

The core of run 015 is 416.88 by 213.84 um inside a 2.16 um margin. The
margin holds only the pins and the wires from the south pins to the strip
below the partitions. The floorplan of the top is described in the document
Top level floorplan. The macros of the top are given in the
following table.

===================  =====  ================  ===========  =======================
Macro                Count  Size (um)         Orientation  Halo
===================  =====  ================  ===========  =======================
hau_port             4      91.584 x 76.68    R0 only      2.16 um on every side
fakeram_256x128      8      16.72 x 84        R0 and MY    2.16 um on every side
fakeregfile_128x64   2      8.36 x 33.6       MY           2.16 um on every side
fakeram7_256x32      1      8.36 x 42         R0           2.16 um on every side
===================  =====  ================  ===========  =======================

5.2 Partition row
-----------------

The four partitions stand in one row along the south edge, all in R0, so
that every port has the same PHY pin order. The rules of the row are set in
flow/hau/settings.tcl and flow/hau/floorplan.tcl, and are given in the
following table.

========================================  ========================  ===========================
Rule                                      Setting                   As placed
========================================  ========================  ===========================
Orientation                               R0                        R0
Channel between partitions                At most 12 um             5.616 um
Core left at each end of the row          At least 16.416 um        16.848 um
Strip of rows below the row               2.16 um and the halo      Partitions at y = 6.48 um
Halo around each partition                2.16 um                   2.16 um
Least width of a row piece                14 um                     No rows in the channels
========================================  ========================  ===========================

The least core at each end is the 14 um row width and the 2.16 um halo,
rounded up to the 0.432 um site step. The partitions stand at x = 19.008,
116.208, 213.408 and 310.608 um. Every piece of row narrower than 14 um
beside a macro is removed, because it would get no tap cell. This clears the
channels, which carry routing only and no placement blockage.

The strip is one row pair of 2.16 um along the south core edge, below the
2.16 um halo of the partitions. It holds the top's cells on the south nets
right below their pins, since the sign-off electrical check asks for a
buffer at every switching port and counts a partition pin as logic. Every
south data, valid, start and forwarded-clock pin, 133 for each port, has its
own port buffer there. rx_clk_P and tx_clk_P stay plain wires. In run 013
the chains between the south pins and the partition pins held 1,570 buffers
(532 port buffers and 1,038 hold buffers), all within 5.8 um of their pins.
In run 015 the RX data inputs into the partitions carried 1,122 hold buffers
(the top's cell class report). The TX port buffers and their nets are kept
from later repair, to hold the lane spread.

5.3 Layers
----------

The partitions route signals on M2 to M5 and carry their supply straps on
M5 under an M5 obstruction. The top routes signals on M2 to M7, and its
clock trees on M4 and above. M8 and M9 carry power only. The chip routes no
signal across the block, because its LEF blocks every layer up to M9.

6 Power
=======

6.1 Supply pins and bumps
-------------------------

The block has one supply, VDD with VSS, and no power switching. Clock gates
stand in front of 7,499 of the top's 9,685 flops (77.4%) and 6,304 of the
partition's 7,602 (82.9%), by ``make clock_gating`` on the netlists of
release runs 046 and 047. The SRAM clock pins are not gated. The supply pins of both levels
are given in the following table.

=========  ===========================================  =================================
Level      Supply pins                                  Fed from
=========  ===========================================  =================================
hau        M9 straps, 1.6 um wide at a 10.8 um pitch,   Bumps on M9 (flow/hau/bumps.toml)
           3.8 um from VDD to VSS, 39 on VDD and 40
           on VSS (run 015)
hau_port   M5 straps, 0.12 um wide at a 5.4 um pitch,   The top's M6 straps, through a
           17 on each rail, drawn as 51 pin shapes      macro grid of vias (flow/hau/pdn.tcl)
           (run 014)
=========  ===========================================  =================================

The grid of the top runs from the M1 and M2 rails through M5, M6 and M7 to M8
and M9 (flow/hau/pdn.tcl). The partition's own grid is its M1 and M2 rails
and its M5 straps (flow/hau_port/pdn.tcl). The bumps form an array of 16 by
8 pads of 16 um at a 25 um pitch, centred on the die, with VDD and VSS
alternating as on a checkerboard, 64 pads on each rail. Each pad feeds every
M9 strap of its rail under it at three points 4 um apart, which gives 276
feed points on VDD and 288 on VSS. flow/hau/bumps.tcl writes them from the
built grid into flow/hau/bumps.toml, where the sign-off IR check reads them.

6.2 IR drop
-----------

The specification allows a static drop of 3% of the supply on each rail.
The drops of the two levels add, so the limit is shared between them as
given in the following table. The partition's share counts from its M5
supply pins and the top's from the M9 bump points.

=========  ======  ==============================  ===============
Level      Share   Measured                        Run
=========  ======  ==============================  ===============
hau        2.0%    1.61% on VDD, 1.59% on VSS      run 047
hau_port   1.0%    0.32% on VDD, 0.31% on VSS      run 046
Total      3.0%
=========  ======  ==============================  ===============

Any drop in the package and the bumps comes on top of these and is budgeted
by the chip. In the top's analysis each partition draws its own run's power
(5.193 mW in run 046) at its M5 pins. Each SRAM draws the power that the kit's typical
Liberty gives at the workload's activity, mostly the internal power of its
clock pins, and an assumed power on top of it, set in the top's sign-off
limits (signoff/hau.limits.toml). The SRAM powers of run 015 are given in
the following table.

===================  =====  ===============  ==========  ================  ==========
Macro                Count  Liberty (mW)     Added (mW)  Drawn each (mW)   Total (mW)
===================  =====  ===============  ==========  ================  ==========
fakeram_256x128      8      3.00 to 3.02     3.0         6.00 to 6.02      48.1
fakeregfile_128x64   2      5.85             1.5         7.35              14.7
fakeram7_256x32      1      2.99             1.0         3.99              4.0
Total                11     38.8             28.0                          66.8
===================  =====  ===============  ==========  ================  ==========

The switching activity of the cells comes from the testbench's workload
run, at TT. The sign-off power check gave 100.9 mW for the top in run 047,
of which 66.8 mW are the SRAMs and 20.8 mW the four partitions
(``make power_groups``), and 5.19 mW for the partition in run 046.

7 Scan
======

7.1 Chains
----------

The block has full scan with 78 chains on scan_in[77:0] and scan_out[77:0]
at the west edge, and 40,093 scan flops. Fourteen chains hold the top's own
logic, and the sixteen chains of each partition are passed through the top
to scan ports of the top. Each chain stays within one functional clock domain
and holds at most 700 flops. The chains of release 1.4 are given in the
following table, from the scan reports of both levels (``make scan_sim``,
scan_sim.rpt) of release runs 046 and 047. P is the partition, 0 to 3.

====================  ================  =====================  ===========================  ===============
Top chains            Partition chains  Domain                 Length (flops)               Inverting
====================  ================  =====================  ===========================  ===============
0 to 13               none              clk_core, top          691 in chains 0, 4 and 9,    Chains 0, 4
                                                               692                          and 9
14 + 16P              0                 rx_clk of port P       612                          No
15 + 16P              1                 tx_clk of port P       100                          No
16 + 16P to 29 + 16P  2 to 15           clk_core, partition P  492, 493 in chains 8 and 15  Chains 8 and 15
====================  ================  =====================  ===========================  ===============

Chains 0 to 13 hold 9,685 flops and each partition 7,602. Each flop passes
its inverted output to the next, so a chain of odd length returns the
complement of the bits shifted in. These are the top's chains 0, 4 and 9
and each partition's chains 8 and 15. The longest chain, 692 flops, sets
the shift length. The simulator shifted every chain of both levels with no
mismatch (SCAN SHIFT PASS, 78 chains in 1,448 shift cycles). The order of
the flops in each chain is given by the stitched netlist, and no chain
ends on a synchronizer stage that feeds only the next stage.

7.2 Shift timing and the test clock
-----------------------------------

All chains shift on test_clk, which reaches the flops on two paths. The
top's chains and each partition's chains 2 to 15 take it through the top's
clock mux and the whole clk_core tree. Each partition's chains 0 and 1, and
its TX outputs, take it from the partition's test_clk pin through its own
rx_clk and tx_clk muxes and short link trees. Those registers would then
change long before the top's mean arrival, against which the shift budgets
count.

Before hold repair the flow therefore adds BUFx12_ASAP7_75t_L buffers in
series at each partition's test_clk pin, up to 28 (flow/hau/clock_tree.tcl,
with TEST_CLOCK_* in flow/hau/settings.tcl). A buffer stays as long as it
raises the least of the partition's launch and capture hold slacks in shift
mode at SS and FF. The capture slack counts with the 40 ps of padding that
hold repair may add on the partition's inputs. The TX outputs are kept from
hold repair, so their shift hold margin rests on these buffers alone. The
buffers of run 015 are given in the following table, from the log of its
hold repair stage (5_cts.log), which places them. The slack runs from that
before the first buffer to that with the buffers kept.

=========  =======  ===============================
Partition  Buffers  Least shift hold slack (ps)
=========  =======  ===============================
u_port0    20       -384.0 to +15.0
u_port1    15       -289.4 to +21.0
u_port2    10       -152.7 to +17.7
u_port3    5        -64.9 to +18.0
=========  =======  ===============================

The partition nearest the west edge takes the most buffers. test_clk is held
low in func mode, so only shift sees them. Runs 010 and 011 record how the
balance was chosen. In run 015 the flow ended with shift hold at FF of
+11.4 ps, and the sign-off slack check gave +13.7 ps of hold at FF.

8 Estimates and known limits
============================

8.1 SRAM timing model
---------------------

The eleven SRAMs are the kit platform's abstract macros, with a LEF and a
typical-only Liberty view, which is read at the slow and the fast corner.
To cover the corners, the constraints derate the SRAMs' cell delays by 10%
each way, in place of the 5% on other cells. Every figure that depends on
SRAM timing is therefore an estimate. This covers the top's setup and hold
slack on SRAM paths, at the level and in the flat timing across the
hierarchy, the arcs of the top's Liberty views, and the clk_core figures
that include the SRAM clock pins. In the sign-off timing of run 015 the
worst paths into the SRAMs' input pins were +99.6 ps of setup into bank 7
at SS and +23.8 ps of hold into tag table half 0 at FF. The SRAM powers of
section 6.2, and the top's IR drop, whose worst point lies at tag table
half 1, are estimates too.

8.2 Known limits
----------------

The limits that the chip should know of are given in the following table.

=====================================  ======================================================
Limit                                  Figure and source
=====================================  ======================================================
Setup margin of the top                +51.5 ps at SS, on the north input eng_wdp_req_ready
                                       into u_wdata_pull.owner[5] (sign-off slack check of
                                       run 015). The engine inputs must keep to their
                                       450 ps budget.
Shift-mode hold on the TX outputs      The flow's hold repair leaves the TX outputs alone, and
                                       their shift-mode hold rests on the test clock balance
                                       of section 7.2 (+39.6 ps at FF in run 015, sign-off).
No room in the strip for ECO cells     The strip was sized for the 133 cells of each port and
                                       their hold padding (run 013). A change on the south
                                       nets that needs more cells needs a new floorplan.
Size of the top's own logic            38,892 cells at synthesis in run 015 (sign-off size
                                       check), against the 17,000 first planned
                                       (Ankobra-HAU specification, section 1.1)
Views                                  The Liberty models leave out exceptions with -through
                                       or -to (section 2). A bound with -ignore_clock_latency
                                       that ends inside a partition reads optimistic on the
                                       views, and one that starts there pessimistic, by the
                                       partition's clock insertion (section 9.3).
clk_core skew at the top               98.9 ps at SS against the 100 ps limit in run 047, set
                                       by the link table's clock, 51.7 ps before the earliest
                                       flop (section 3.1)
SRAM timing                            Typical-only model, estimates (section 8.1)
SRAM layout                            The kit has no layout of the SRAMs. They are empty
                                       cells in the top's GDS, and sign-off took them by
                                       their LEF pins in DRC and LVS (run 015).
Physical checks                        The sign-off DRC ran on 190 of the top's 946 windows
                                       and 36 of the partition's 80. LVS traced metal and
                                       vias to the pins with no device extraction, since
                                       the kit has no LVS deck (runs 014 and 015).
=====================================  ======================================================

8.3 Sign-off status
-------------------

In release 1.4 (runs 046 and 047 on commit cf26271) both levels gave
SIGNOFF PASS with the sign-off command's release bars and nothing open,
and its hand-off passed every check of ``make handoff``. In release 1.3
(runs 039 and 040 on commit 4d8de89) both levels gave
SIGNOFF PASS with the sign-off command's release bars and nothing open,
every locked limit and the 1.3 goals included. In release 1.2 (runs 035
and 036 on commit 63f97e4) the partition gave
SIGNOFF PASS with the sign-off command's release bars and nothing open. The
top after its ECO gave SIGNOFF FAIL: every check passed, every locked limit
and the lock and frozen checks included, except the goals check, which
failed on two of the ECO's own goals (nets rerouted and cell area), listed
in signoff/pending with their figures and causes. Both levels gave
SIGNOFF PASS with nothing open in runs 026 and 027 on commit c2fc55d
(release 1.1), as they did in runs 016 and 017 on commit f0c7fde (release
1.0). The README gives
every target with its figure, and doc/release.rst the known limits of each
release.

9 Hand-off constraints and records
==================================

9.1 Constraint files
--------------------

The block's own constraints count the north-edge, west-edge and scan port
budgets from the mean clock arrival at the registers, through a script of the
sign-off installation that a chip's timer does not have. The hand-off
therefore carries constraints written by scripts/handoff_sdc.tcl, one file
for each level, mode and corner, named LEVEL_MODE_CORNER.sdc. In these files
each such budget is a number counted from the ideal clock edge, with clocks
propagated.

The generator reads the level's hand-off netlist and parasitics with the
Liberty of one corner, then the source constraints as the flow reads them
after the clock tree. For each clock it takes the register that that script
chooses, the one nearest the mean arrival, and reads the clock's arrival at
that register's clock pin. The early arrival is added to each -min input
delay and the late arrival to each -max input delay. The same arrivals are
subtracted from the output delays. All other commands, and the comment above
each, are carried over from the source files, and each file names the
register and arrivals that it used.

The arrivals at the slow corner are larger than those at the fast corner, so
one file cannot serve both. The slow file is read with the slow Liberty views
and the fast file with the fast views, both with the level's one SPEF. The
top's files time each partition by its Liberty view, so the crossing bounds
inside the partitions, which the source constraints add only when the top is
read flat, are not in them.

9.2 Check against the source constraints
----------------------------------------

``make sta_compare`` reads each level's netlist, SPEF and hand-off SDC into
the open-source timer, with the kit's Liberty and, at the top, the SRAMs'
Liberty and the partition's views, and nothing else. It compares the figures
in the following table with those of the source constraints on the same
files, and fails on a difference above 1.0 ps.

====================================  =====================================
Figures                               Paths
====================================  =====================================
setup, hold                           All paths of the level
setup_from_inputs, hold_from_inputs   Paths that start at an input port
setup_to_outputs, hold_to_outputs     Paths that end at an output port
====================================  =====================================

Each figure is the worst slack of its paths. The check also compares the
worst slack at every endpoint of a path from an input or to an output, so
that a wrong offset on a port that holds no worst path is found too.

The flow's final timing (``make final_timing``) reads the router's database
and the hand-off SPEF, one mode and one corner in each session, into the
router's own timer with the source constraints, and writes
reports/7_final_timing.rpt. The finish stage's report times every mode and
corner in one session, which mixes the corners' latencies on the forwarded
clocks, and is no longer quoted. The comparison shows the final timing's
worst slacks and the sign-off command's beside the bar, but does not judge
them. ``make sta_compare_bad`` reads the partition's functional constraints
with the port offsets left out (tests/cases/handoff_compare), and the check
must fail on them.

``make handoff HANDOFF_RUN="runs 046 and 047"`` was run on the build of
the release runs of 1.4, in the fresh clone of commit cf26271, after
``make signoff``. Every comparison passed, with each figure and each
endpoint within 0.001 ps of the source constraints. The worst setup and hold
slacks of the flow's final timing, of the sign-off slack check and of the
hand-off SDC read alone are given in the following table, in ps.

========  =====  ======  =====  =======  ========  ========
Level     Mode   Corner  Check  Flow     Sign-off  Hand-off
========  =====  ======  =====  =======  ========  ========
hau_port  func   SS      setup  82.66    87.94     87.18
hau_port  func   FF      hold   7.36     6.71      6.49
hau_port  shift  SS      setup  1820.14  1848.52   1847.46
hau_port  shift  FF      hold   3.93     4.22      3.77
hau       func   SS      setup  57.72    59.93     56.58
hau       func   FF      hold   7.14     4.66      7.11
hau       shift  SS      setup  1548.11  1629.35   1624.64
hau       shift  FF      hold   6.11     4.66      8.15
========  =====  ======  =====  =======  ========  ========

The hand-off SDC reproduces the open timer's reading of the source
constraints on the hand-off netlist and SPEF within 0.001 ps, at every
figure and every port endpoint. It does not reproduce the router's timer to
1 ps, for two reasons found on the paths of release 1.0's runs 016 and 017,
whose figures the two items give.

* A port delay that counts from a reference register is read differently at
  a hold check on an output. The open timer takes the register's early clock
  arrival. The router's timer takes the late arrival, less the credit of the
  clock path that the register shares with the launching flop. At the top's
  tx_start_3 in shift mode at FF, the required time is 377.8 ps in the open
  timer and 411.6 ps in the router's (420.3 ps late arrival, 16.8 ps
  credit), so the router reads 6.7 ps of hold slack where the open timer and
  the hand-off SDC read 40.4 ps. The sign-off command reads as the open
  timer does.
* With the same constraints, the two timers differ by up to a few ps on
  some cells and on the forwarded clocks. The partition's tx_data[2] in
  func mode at SS reads 91.3 ps of setup slack in the router's timer and
  95.9 ps in the open timer with the same hand-off SDC, and its RX capture
  hold differs by 1.8 ps.

An integrator who times the hand-off files with the open timer sees the
slacks of the hand-off column, which are positive at every corner. The
router's timer read -3.91 ps at the top's tx_start_3 in shift mode at FF in
release 1.2 and -2.34 ps at release 1.1, the output hold of the first item
above: 38.7 ps of the difference to the sign-off come from the early and
late readings of the reference register, and the rest from the registers
that each timer picks and from the two extractions (runs/037_rebuild.rst,
section 4). In release 1.4 the router reads +6.11 ps as the top's worst
hold in shift mode at FF. The sign-off command reads +4.66 ps in both
modes at FF, at the write data register u_wdata_pull.wdp_data[220], where
the open timer reads 7.11 ps at worst with the hand-off SDC: the sign-off's
own extraction and timer read a few ps lower (run 037). The sign-off
command reads the top's setup in func mode at SS as 59.93 ps, where the
open timer reads 56.58 ps with both the source constraints and the
hand-off SDC. The difference was 6.2 ps at release 1.3, and its cause was
not traced. The lower figure is positive.

9.3 Accuracy of the partition's views
-------------------------------------

``make view_accuracy`` times the top's paths across each partition's
boundary twice: with each partition as one cell of its Liberty view, and
flat, with the partition's netlist and SPEF under each instance. Both read
the top's hand-off SDC of the mode and corner, so that the port offsets are
the same numbers on both sides. Paths into a partition end at the view's
input pin but pass through the hierarchical pin when read flat, and paths
out of a partition pass through its output pin. For each instance,
direction and check the worst path of each side is kept, and the view may
read at most the top's routed hold margin (ROUTED_HOLD_MARGIN) more slack
than the flat read, 6 ps from release 1.3 and 3 ps before. ``make view_accuracy_bad`` times the fast
corner with the partition's slow view, as a view written with both corners
loaded would give it, and the table fails on the hold out of each partition
by 34 to 39 ps. ``make view_table_bad`` repeats that failure on the rows
kept in tests/cases/view_accuracy.

The worst boundary slacks of each side are given in the following table, in
ps, from hau/view_accuracy.rpt of the hand-off of runs 046 and 047. The
difference column is the largest amount by which a view reads more slack
than the flat read for any one instance. A negative figure means that the
view is pessimistic.

=====  ======  =========  =====  =======  =======  ==========  ========
Mode   Corner  Direction  Check  View     Flat     Difference  Instance
=====  ======  =========  =====  =======  =======  ==========  ========
func   FF      into       hold   46.90    46.94    -0.04       u_port1
func   FF      into       setup  415.41   416.24   -0.83       u_port0
func   FF      out        hold   15.93    15.91    0.27        u_port1
func   FF      out        setup  96.14    101.24   -5.10       u_port0
func   SS      into       hold   115.45   115.56   -0.10       u_port1
func   SS      into       setup  146.48   146.41   0.09        u_port3
func   SS      out        hold   44.81    44.84    0.32        u_port1
func   SS      out        setup  75.52    84.44    -8.92       u_port0
shift  FF      into       hold   8.13     9.90     -1.77       u_port0
shift  FF      into       setup  6561.48  6562.44  0.04        u_port3
shift  FF      out        hold   56.71    57.80    0.01        u_port3
shift  FF      out        setup  6587.12  6589.54  -2.42       u_port3
shift  SS      into       hold   52.97    57.33    -4.36       u_port0
shift  SS      into       setup  6134.69  6134.62  0.09        u_port3
shift  SS      out        hold   117.25   119.48   -0.01       u_port3
shift  SS      out        setup  6331.40  6334.84  -3.40       u_port3
=====  ======  =========  =====  =======  =======  ==========  ========

For every instance, mode and corner, the views read at most 0.09 ps more
slack than the flat read on paths into a partition, and at most 0.32 ps on
paths out of a partition. On the TX outputs, which count from the
forwarded clock, the views are pessimistic in func mode, by 5.1 ps on setup
at FF and 8.9 ps on setup at SS. The report's check passed: no view more
than 6 ps optimistic at any of the 64 boundary figures. Where the worst
paths of the two sides end at different pins, the view reads less slack.

The top's functional constraints bound the PHY resets and the scan inputs
counting the clock latency at the capture flop (section 4.1). A bound with
-ignore_clock_latency that ends inside a partition is read optimistic by
the view, by the partition's insertion delay to that flop, because the
view holds the partition's clock tree in the pin's setup arc. Release
1.4's first hand-off failed this check on such a bound by 33.00 ps
(runs/043_release.rst), and a probe of every boundary pin found 72 to
185 ps on the scan inputs and 83 to 110 ps on the PHY resets
(runs/045_view_bounds.rst). The scan outputs keep -ignore_clock_latency,
and the views read them 62 to 216 ps pessimistic, so an integrator who
times them with the views sees less slack than the layout has.

In shift mode, scan_en holds the SE pin of every scan flop at 1,
so the flop takes SI and not D. The flat read still times a hold check at
the D pin, since the timer does not drop that check when SE is held at 1,
and these ends are listed apart in the report, not judged. Among them are
the reset synchronizers' first stages, whose D pin rx_rst_n reaches in shift
mode with flat hold slacks down to -56.5 ps at FF and -79.8 ps at SS in
release 1.4 (-59.7 and -75.2 ps in release 1.3). They are not hold checks
that shift mode uses. The partition's view has no such arc, since its
functional constraints declare rx_rst_n and tx_rst_n asynchronous for hold.
In shift mode the first stage takes SI, so the tester's timing of rx_rst_n
against test_clk does not reach it.

9.4 Latency and throughput
--------------------------

``make latency_table`` runs ``+test=latency`` and ``+test=workload`` of the
testbench that ``make bench_assert`` builds, at the sign-off bench's clk_core
period, and writes hau/latency.rpt into the hand-off folder. The latency run
prints each measured line's cycles as a SAMPLE line. For each run, scenario
and figure the table gives the number of lines or ports measured, the least
and greatest value, and the worst value that the bench prints in its FIGURE
line, which must equal the greatest. A run that does not end in BENCH PASS,
or a latency figure without the values of its lines, fails the table.
``make latency_table_bad`` shows both failures on the logs in
tests/cases/handoff_latency.

9.5 Manifest
------------

``make handoff_manifest HANDOFF_RUN=NAME`` writes manifest.txt into the
hand-off folder. It lists each file with its level, size and SHA-256, the
layout run given as NAME and the commit of the checkout, and notes whether
tracked files had local changes. It fails, and writes no manifest, when a
listed file is missing. ``make handoff_manifest_bad`` shows this on
tests/cases/handoff_manifest. The manifest of the 1.4 hand-off names
runs 046 and 047 and commit cf26271, with no local changes, and lists 28
files, as those of releases 1.1 to 1.3 did.

9.6 Results of the hand-off
---------------------------

The RX capture slack and the TX pin spread of each port and lane group, from
the top's routed layout of release run 047 read flat, are given in the
following table in ps (hau/lane_groups.rpt of the hand-off of runs 046 and
047). Group g holds bits 8g to 8g+7, and ctl holds valid and start. The
spread is that of the TX pins' arrival against the tx_fwd_clk rise at its
pin (section 3.1). The worst RX capture setup slack is
257.1 ps at SS, in port 0, and the worst hold 165.8 ps at FF.

==========  ==========  ========  ========  ========  ========  =========  =========
Port        Group       Setup SS  Hold SS   Setup FF  Hold FF   Spread SS  Spread FF
==========  ==========  ========  ========  ========  ========  =========  =========
0           0           257.1     266.2     416.2     188.2     5.7        2.3
1           0           306.5     241.7     437.5     176.5     5.8        2.3
2           0           333.0     226.7     449.6     168.9     5.9        2.3
3           0           333.3     226.5     449.8     168.8     6.0        2.4
0           1           278.3     265.4     424.8     188.4     7.5        3.1
1           1           306.7     246.1     437.6     178.5     7.6        3.2
2           1           335.3     229.4     450.4     170.1     7.6        3.2
3           1           335.4     229.0     450.4     169.9     7.4        3.1
0           2           258.6     264.9     416.7     188.4     1.6        0.6
1           2           312.8     241.5     440.3     177.1     1.7        0.7
2           2           339.8     224.2     452.5     168.4     1.7        0.6
3           2           343.2     223.4     454.0     168.0     1.8        0.7
0           3           259.0     264.8     417.1     188.3     5.3        1.8
1           3           314.7     239.8     441.4     176.0     5.4        1.9
2           3           341.3     223.0     453.2     167.6     5.4        2.0
3           3           318.9     222.9     443.7     167.6     5.4        1.9
0           4           258.1     265.6     416.3     188.9     7.3        2.7
1           4           313.7     239.2     440.4     175.7     7.4        2.7
2           4           323.0     225.2     445.4     168.6     7.4        2.7
3           4           323.4     226.2     445.5     168.9     7.4        2.8
0           5           258.0     265.9     416.5     188.9     3.8        1.4
1           5           314.1     242.0     441.1     177.2     3.9        1.5
2           5           343.1     224.4     454.1     168.4     3.9        1.5
3           5           319.0     225.1     443.6     168.6     3.9        1.5
0           6           259.4     264.5     416.5     188.6     2.3        0.9
1           6           311.8     246.7     440.0     179.5     2.2        0.9
2           6           341.0     229.9     452.9     171.1     2.2        0.8
3           6           340.2     230.5     452.5     171.4     2.2        0.9
0           7           277.4     273.8     423.7     191.2     2.5        1.1
1           7           308.4     236.5     437.7     171.4     2.5        1.0
2           7           338.8     233.5     451.3     170.8     2.6        1.1
3           7           323.0     232.5     443.4     171.0     2.6        1.1
0           ctl         283.0     273.3     427.0     193.9     0.9        0.4
1           ctl         341.2     215.5     453.0     165.8     0.8        0.4
2           ctl         341.6     234.5     453.4     173.8     0.9        0.5
3           ctl         341.6     234.5     453.4     173.8     0.8        0.4
==========  ==========  ========  ========  ========  ========  =========  =========

The testbench's latency and throughput figures on the RTL of release 1.4
(hau/latency.rpt of the hand-off of runs 046 and 047) are given in the
following table. The workload run measures five shapes, and its
FIGURE lines give the worst of each kind. Latencies and the read return rate
are in core cycles, and the port rates in link cycles per line.

==============  ==================  ======================  ========  =====  ========  ======
Run             Scenario            Figure                  Measured  Least  Greatest  Worst
==============  ==================  ======================  ========  =====  ========  ======
+test=latency   latency             rx_to_engine_cycles     32 lines  13     14        14
+test=latency   latency             accept_to_tx_cycles     32 lines  9      10        10
+test=workload  write_stream        link_cycles_per_line    4 ports   18.00  18.00     18.00
+test=workload  read_stream         link_cycles_per_line    4 ports   18.00  18.00     18.00
+test=workload  single_line_reads   link_cycles_per_line    4 ports   18.00  18.00     18.00
+test=workload  return_stream       return_cycles_per_line  1 runs    4.00   4.00      4.00
+test=workload  return_one_context  return_cycles_per_line  1 runs    4.00   4.00      4.00
==============  ==================  ======================  ========  =====  ========  ======
