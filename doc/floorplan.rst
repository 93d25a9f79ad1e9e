.. ----------------------------------------------------------------------------
.. floorplan.rst  Top level floorplan, pin plan and power grid
.. ----------------------------------------------------------------------------

=========================
Top level floorplan
=========================

The top ``hau`` holds the four hardened ``hau_port`` partitions, the eleven
SRAMs and its own logic. The partitions stand in one row along the south
edge, facing the PHYs. The SRAMs stand in one row above them, and the engine
interface runs along the north edge. The scripts are ``flow/hau/floorplan.tcl``,
``flow/hau/pins.tcl``, ``flow/hau/pdn.tcl`` and ``flow/hau/bumps.tcl``, with
their values in ``flow/hau/settings.tcl``. All positions below are die
coordinates in microns.

1 Outline
=========

The core is sized from the first synthesis of the top. The placed area of the
top's own cells, the SRAMs and the partition outlines is divided by the 52%
utilization target, and the result is drawn at 2:1. The areas are given in
the following table. Cell areas are LEF sizes.

====================================  =======  ================  ===========
Item                                  Count    Area each (um2)   Area (um2)
====================================  =======  ================  ===========
Own cells, first synthesis            36,287                         4,931
fakeram_256x128 (16.72 x 84)          8        1,404.5              11,236
fakeregfile_128x64 (8.36 x 33.6)      2        280.9                   562
fakeram7_256x32 (8.36 x 42)           1        351.1                   351
hau_port outline (91.584 x 76.68)     4        7,022.7              28,091
Total                                                               45,171
====================================  =======  ================  ===========

At 52% the core needs 86,867 um2, which is 416.8 by 208.4 um at 2:1. The
width is rounded up to whole steps of 0.432 um and the height to whole steps
of 2.16 um, which gives 416.880 by 209.520 um. The strip of rows under the
partitions (section 2) adds 4.32 um of height, so the core is 416.880 by
213.840 um (89,146 um2).

The two steps keep every macro in line with the top's rows and tracks. The
step of 0.432 um is the least common multiple of the site width (0.054 um)
and the M1, M3 and M5 track pitches (0.036 and 0.048 um). The step of 2.16 um
is that of the row height (0.27 um) and the M4 pitch (0.048 um). The macro
origins lie on these steps, except that the shorter SRAMs of section 3 are
set in y on the M4 pitch alone. The partition pins and the SRAM pins
therefore fall on the top's tracks.

The core margin is 2.16 um on every side, and the die is 421.200 by
218.160 um (91,889 um2, within the goal of 88,000 to 92,000 um2). The margin holds only the pins and the wires from the south pins
to the partitions.

Scan flops, the clock tree and repair buffers raise the placed utilization
above 52% later in the flow. The core is not resized for them.

The placement of the top in release run 047 of release 1.4 is shown
below, with the SRAMs and partitions filled and named, cells coloured
by unit and the pin groups named at their edges (``make pictures``).

.. image:: images/hau_placed.png
   :width: 100%

The partition's placement in release run 046 of release 1.4 is shown
below, with its units in colour, the RX and TX lane pins on the south
edge and the top-facing pins on the north edge.

.. image:: images/hau_port_placed.png
   :width: 70%

2 Partition row
===============

The four partitions stand in one row on the south edge, in orientation R0,
above a strip of one row pair (2.16 um) and the 2.16 um macro halo along the
core edge. The strip holds the port buffer of every south data and control
pin right below its pin, since the sign-off electrical check counts a
partition pin as logic. Every port has the same PHY pin order.
Each end of the row keeps at least 16.416 um of core, the least row width of
14 um plus the 2.16 um halo rounded up to the 0.432 um step, so that rows
reach both south corners of the core. A tool that reads the core back from
the rows then sees the whole core. The channels take the rest of the width,
at most 12 um each, and the row pitch is rounded down to the 0.432 um step.
The row is centred in the core. The positions are given in the following table.

==========  ========  =======  ===========
Instance    x         y        Orientation
==========  ========  =======  ===========
u_port0      19.008    6.480   R0
u_port1     116.208    6.480   R0
u_port2     213.408    6.480   R0
u_port3     310.608    6.480   R0
==========  ========  =======  ===========

The channels between partitions are 5.616 um wide, and 16.848 um is left
at each end. No placement row fits in a channel, so the channels carry
routing only (section 4). The rows at the ends are 14.688 um wide and take
cells and taps.

The partitions are found by their master name, and their outline is read
from the partition's LEF, so the row follows a new partition outline without
an edit.

3 Staging band and SRAM row
===========================

A band above the partitions holds the response crossbar's per-port
staging, next to each partition's north-edge pins. The SRAM row starts
15.12 um above the partition tops, rounded up to the 2.16 um step, at
y = 99.36. The band between the partition tops (83.16) and the SRAMs is
16.2 um high and holds 11.88 um of rows.

The row is laid out from west to east as follows. The two tag table halves
stand stacked at the west end. A 21.6 um pin channel follows, then the four
bank pairs, another 21.6 um channel, and the link table. Each bank pair is
one bank in MY and one in R0. The fakeram pins lie on the left edge in R0,
so both banks of a pair face the 21.6 um channel between them, and the
pairs stand back to back. The pairs are the ones that delivery reads
together for one beat. The positions are given in the following table.

===========================  ===================  ========  ========  ===========  ==========
Instance                     Master               x         y         Orientation  Pins face
===========================  ===================  ========  ========  ===========  ==========
g_tag[0].u_tag_ram.u_macro   fakeregfile_128x64    69.552    99.360   MY           east
g_tag[1].u_tag_ram.u_macro   fakeregfile_128x64    69.552   149.760   MY           east
g_bank[0].u_bank.u_macro     fakeram_256x128       99.792    99.360   MY           east
g_bank[1].u_bank.u_macro     fakeram_256x128      138.240    99.360   R0           west
g_bank[2].u_bank.u_macro     fakeram_256x128      155.088    99.360   MY           east
g_bank[3].u_bank.u_macro     fakeram_256x128      193.536    99.360   R0           west
g_bank[4].u_bank.u_macro     fakeram_256x128      210.384    99.360   MY           east
g_bank[5].u_bank.u_macro     fakeram_256x128      248.832    99.360   R0           west
g_bank[6].u_bank.u_macro     fakeram_256x128      265.680    99.360   MY           east
g_bank[7].u_bank.u_macro     fakeram_256x128      304.128    99.360   R0           west
u_link_ram.u_macro           fakeram7_256x32      342.576   141.360   R0           west
===========================  ===================  ========  ========  ===========  ==========

The upper tag table half and the link table are level with the bank tops
(183.36), on the 0.048 um M4 pitch on which all SRAM pins lie. The row ends
about 67 um from each core edge, which leaves room for the register block and the
line tables' logic at the west end and for delivery logic at the east end.
Above the row, 32.64 um of core remain for the north-edge registers.

Every macro is found by its master name. The banks are taken in the index
order of their instance names, so that banks 2k and 2k+1 form pair k.

From release 1.3 each slot holds a copy of its line's context, 1,280
registers in all, and the commit's first stage reads them into 160
registers (specification, section 5.7). A copy is written only at its
slot's allocation, behind the slot's existing clock gate, like the slot's
port and direction, so the placer keeps it with the slot's other registers
in the slot table west of the tag macros, and the first stage stands
between the slot table and the park logic. No region bounds them. At
global route the region around the tag macros and the slot table is used
more than at release 1.1 but has no more gcells near full, and the band
above the partitions has fewer (``make congestion_map``, run 037), as the
following figures of the open router's map show.

==============================  ==============  ==============  ==============
Region                          Release 1.1     Release 1.3     Release 1.4
==============================  ==============  ==============  ==============
Slot table and tag macros       37.5%, 3.2%     44.1%, 2.8%     45.2%, 1.6%
Staging band                    64.1%, 16.9%    62.9%, 10.0%    64.8%, 12.6%
North band                      26.0%, 0.2%     31.2%, 0.3%     27.7%, 0.2%
==============================  ==============  ==============  ==============

Each entry gives the mean use of the region's gcells and the share of its
gcells at 90% or more. Release 1.4's figures are read on the clock tree
DEF of release run 047. Its crossbar has a third staging entry a port, and
the staging band is used more than at 1.3, but no gcell is over 100%.

4 Rows, halos and blockages
===========================

Rows keep 2.16 um from every macro edge. After the macros are placed, every
piece of row narrower than 14 um is removed, because such a piece beside a
macro gets no tap cell and its cells would break the tap distance rule. This
clears the partition channels. Taps are then placed every 25 um.

Each SRAM input needs hold buffers, about five at every corner, next to its
pin. A pin channel keeps 17.28 um of rows after the halos, 1,450 um2 for the
two banks that face it. Their 274 inputs need about 1,370 buffers of
0.087 um2, or 120 um2, so the channel has room for them and for the bank
registers.

The channels carry no partial placement blockage. The placement check counts
the taps that lie under such a blockage as errors, so the channels are held
to the placement density of the flow instead.

5 Pin plan
==========

The pins are grouped by edge as given in the following table.

=====  ===================================================  ====================  =======
Edge   Ports                                                Span (um)             Layer
=====  ===================================================  ====================  =======
South  rx_*_P, tx_*_P (548)                                 below each partition  M3
North  eng_cmd_*, eng_rsm_* (66)                            21.1 to 75.8          M5
North  eng_wdp_* (282)                                      75.8 to 202.2         M5
North  clk_core                                             210.6                 M5
North  eng_rdr_* (276)                                      219.0 to 400.1        M5
West   test_clk, test_mode, scan_en, rst_core_n,            89.4 to 157.1         M4
       scan_in, scan_out (156)
West   reg_* (83)                                           157.1 to 213.8        M4
=====  ===================================================  ====================  =======

Each south pin stands straight below the partition pin that it connects to,
on the same layer and at the same x. The pairs are found through their nets
from the placed partitions, so each wire crosses only the 2.16 um core
margin, the port strip and the halo to the partition pin. The pin covers the outer half of the margin and does not touch the
partition pin, because the router's checker reads a pin that touches
another as not drawn. The partition's own pin plan sets the order: RX lane
groups in the west half of each partition and TX lane groups in the east
half.

On the north edge, clk_core is at the middle. Commands, resumes and the
write-data pull take the west half, since the pull data is steered south to
every port. The read return takes the east half. Each group is spread evenly
over its span in index order, so that the 256-bit buses fan out over their
whole span. On the west edge every pin stands above the partition row, so
that no wire has to pass the row's end. The register port is at the top,
beside the register block, and the test, reset and scan ports below it.

6 Power grid
============

The grid is built from M1 and M2 rails up to M9. M8 and M9 carry power only,
and the M9 straps are the top's supply pins. The layers are given in the
following table. Spacing is from a VDD strap to its VSS strap.

=====  ==========  ===========  ============  ==========  ===========  ====================================
Layer  Direction   Width (um)   Spacing (um)  Pitch (um)  Offset (um)  Use
=====  ==========  ===========  ============  ==========  ===========  ====================================
M1     horizontal  0.018        rails         0.54        0            Cell rails
M2     horizontal  0.018        rails         0.54        0            Cell rails
M5     vertical    0.120        0.072         5.4         0.300        Rails to M6, not over the partitions
M5     vertical    0.120        0.072         4.0         1.000        Over each SRAM, to its M4 pins
M6     horizontal  0.288        0.096         5.4         0.513        Joins the partitions' M5 straps
M7     vertical    0.544        0.096         10.8        1.000        M6 to M8
M8     horizontal  1.600        3.800         10.8        2.000        Main grid
M9     vertical    1.600        3.800         10.8        2.000        Main grid, bumps
=====  ==========  ===========  ============  ==========  ===========  ====================================

The partitions carry their supply pins on M5 straps at a 5.4 um pitch, under
an M5 obstruction. The core's M5 straps stop at them, and each M6 strap that
crosses a partition is joined to its M5 straps by a macro grid of vias alone.
Over each SRAM a macro grid adds M5 straps across the SRAM's M4 supply pins.
Their 4.0 um pitch keeps every strap inside the span of the pins on the
narrow 8.36 um macros.

The vias above M6 are spaced by the cut rules given in the following table.

=========  =========  ================  ================
Layers     Cut        Cut spacing (um)  Cut pitch (um)
=========  =========  ================  ================
M6 to M7   V6 0.032   0.045             0.078
M7 to M8   V7 0.032   0.046             0.078
M8 to M9   V8 0.040   0.057             0.114
=========  =========  ================  ================

The grid is fed at bumps on M9. The bumps form a square array of 25 um pitch,
centred on the die, with VDD and VSS alternating as on a checkerboard. Each
rail therefore has a bump every 50 um along both axes. The array is 16 by 8
bumps, 64 for each rail. Each bump is a 16 um pad, and it feeds every M9
strap of its rail whose centre line lies under it, at three points 4 um
apart. This gives 276 points on VDD and 288 on VSS. ``flow/hau/bumps.tcl`` finds the straps on the built grid and writes
the points as the sign-off ``[power]`` sources, in ``flow/hau/bumps.toml``.

7 IR drop budget
================

The specification allows a static drop of 3% of the supply on each rail. The
drops of the two levels add, so the limit is shared as given in the
following table.

=========  ======  ==================================================
Level      Share   Path
=========  ======  ==================================================
hau        2.0%    Bumps through M9 to M6, M5 and the rails, and to
                   the partitions' and SRAMs' supply pins
hau_port   1.0%    Partition M5 straps through M2 and M1 rails
Total      3.0%
=========  ======  ==================================================

The top's drop is measured by sign-off on the routed top. Each partition
draws its own run's power at its M5 pins, 5.594 mW from run 014. Each SRAM
draws the power that the kit's typical Liberty gives at the workload's
activity, mostly the internal power of its clock pins, and an assumed power
on top of it. The assumed power is set in the ``[power]`` section of the
top's sign-off limits (signoff/hau.limits.toml). The SRAM powers of run 015
are given in the following table.

===================  =====  ============  ==========  ===============  ==========
Macro                Count  Liberty (mW)  Added (mW)  Drawn each (mW)  Total (mW)
===================  =====  ============  ==========  ===============  ==========
fakeram_256x128      8      3.00 to 3.02  3.0         6.00 to 6.02     48.1
fakeregfile_128x64   2      5.85          1.5         7.35             14.7
fakeram7_256x32      1      2.99          1.0         3.99             4.0
Total                11     38.8          28.0                         66.8
===================  =====  ============  ==========  ===============  ==========

The SRAMs draw 66.8 mW of the top's 105.5 mW in run 015. Their Liberty power
rests on a typical-only model and the added power is assumed, so the SRAM
figures are estimates.

8 Checks in the scripts
=======================

The scripts stop with an error in the following cases:

- a master has not exactly the expected number of instances (4 partitions,
  8 banks, 2 tag table halves, 1 link table);
- the partitions do not fit the core width;
- the two tag table halves do not stack beside a bank;
- the SRAM row leaves less than 14 um of rows at either end, or below the
  north edge;
- a partition pin on the south edge has no top port of its own on its net,
  or the number of south pins placed differs from the number of south ports;
- a port is left without a pin;
- a bump covers no M9 strap of its rail.

9 Utilization
=============

Each level has one definition of its core utilization, fixed at the stage
where its outline was sized. The partition counts what it places, and the
top counts what it synthesizes. Both are measured by ``make utilization``
(``scripts/utilization.tcl``) on the level's placed DEF, and both divide by
the core area that the rows span. ``make check_floorplan`` judges each
level by the same definition, and make signoff runs it at both levels. Fill and decap cells count in neither.
The definitions are given in the following table.

==========  ===============================================  ============  ======  =========
Level       Area counted                                     Read from     Target  Tolerance
==========  ===============================================  ============  ======  =========
hau_port    Placed standard cells and taps                   4_place.def   58%     2 points
hau         Own synthesized cells at their LEF size, SRAM    1_synth.v,    52%     1 point
            outlines and partition outlines                  4_place.def
==========  ===============================================  ============  ======  =========

9.1 Partition
-------------

The partition's outline was drawn from its placed cells at 58%, so the same
cells are counted at the same stage. The placed area holds the scan flops,
the port buffers and the cells that placement repair adds, and it moves with
that repair from run to run. Over runs 003 to 009 the routed cell area lay
between 4,423 and 4,503 um2, a spread of 1.2 points of the core. The
placed area of run 009 stands 1.8 points above the target, because the
outline comes from the 3,860 um2 placed in run 001. A tolerance of 2 points
covers both. A larger offset means that the outline must be drawn again.

9.2 Top
-------

The top's outline was sized from its synthesized cells, so its utilization
is read from the synthesized netlist, in which every cell counts at its LEF
size. The placed cells of the top are not counted, because the scan swap,
the clock tree and repair add to them after the outline is fixed (section
1). The figure moves with the outline, whose width is snapped to 0.432 um
and height to 2.16 um, and with a change of the RTL. One 2.16 um step in
height is 900 um2, or 0.5 points. A tolerance of 1 point covers the
snapping and the port strip's row pair below the partitions (section 2),
which grew the core by 0.5 points of its area without a change of the
cells counted.

9.3 Figures of the signed-off runs
----------------------------------

The figures in the following table were computed by ``scripts/utilization.tcl``
in the clean-checkout sign-off run of commit def755f, runs 014 (hau_port)
and 015 (hau). The die areas are those that sign-off recorded for the same
runs.

==========  ===============================  ============  ===========  ===========  ===================
Level       Area counted (um2)               Core (um2)    Utilization  Die (um2)    Die area goal (um2)
==========  ===============================  ============  ===========  ===========  ===================
hau_port    3,954.1 cells, 28.3 taps         6,663.9       59.8%        7,022.7      6,900 to 7,250
hau         5,376.1 own cells (38,892),      89,145.6      51.2%        91,889.0     88,000 to 92,000
            12,148.7 SRAMs, 28,090.6
            partitions
==========  ===============================  ============  ===========  ===========  ===================

The top's own synthesized cells are 9% larger than at the first synthesis
of section 1 (4,931 um2). The placed standard cells of run 015, at 7,668.7
um2 with 247.8 um2 of taps, are not part of the figure. The top stands
0.8 points below its target, near the edge of its tolerance, because the
port strip and the smaller append queue both lowered the figure after the
outline was sized.

Release 1.1 gates most of the top's registers, which removes their hold
multiplexers. The top's own synthesized cells fall to 5,259.3 um2
(37,494 cells), which leaves it at 51.0%, at the edge of its tolerance, and
the partition counts 59.3% with its own gating (run 021). A further fall of
the top's cells by 35 um2 would need the outline to be drawn again inside
its die area goal, one row pair lower.

Release 1.3 adds the park point change, 925.3 um2 of synthesized cells,
and the top counts 52.0% in run 037 and its release run, inside its band,
so the outline stays. Both utilization figures keep the stage at which
their outline was sized, placement for the partition and synthesis for the
top. On its final DEF the partition reads 61.4%, since the tree and the
repairs add cells after placement, and that figure is not judged.

10 Hold margins
===============

The flow repairs hold at three stages: on the built tree with placement
estimates, on the global routes and on the routed, extracted design. The
margins of release 1.1 were derived from two measurements of release 1.0,
made by ``make hold_estimate`` and by timing the final databases of runs 016
and 017 in the flow and in the sign-off. ``make hold_estimate`` repairs the
tree's netlist at 0 ps, routes it with no further repair, and times the
placement estimate, the global route estimate and the extracted wires of that
one netlist at FF in both modes, one scene at a time. The estimate error of
a stage is its slack less the routed slack, taken over the endpoints that
end under 8 ps after routing.

The routed repair aims at the guard. Over the endpoints of release 1.0 within
20 ps of zero, the flow's extraction read at most 2.1 ps more hold slack
than the sign-off's, and flat timing read the partition's up to 0.7 ps lower
than its own timing. The guard is their sum rounded up, 3 ps. The earlier
stages add the estimate error of the scan hops, which make up nearly every
endpoint that their repair pads. The errors are given in the following
table, in ps.

==========================  ===========  ===========  =============  ===========
Class                       hau_port     hau          Stage margin   Left to
                            place/route  place/route
==========================  ===========  ===========  =============  ===========
Scan hops                   3.0 / 3.5    -0.4 / 0.1   3 + 4 = 7 ps   tree stage
Inner paths                 14.0 / 3.8   none         not used       routed repair
Port inputs (scan_in, RX)   22.0 / 6.7   38.3 / 41.5  not used       routed repair
==========================  ===========  ===========  =============  ===========

The partition's figures are the larger of two runs on release 1.0's tree,
before and after its minimum input budget of 20 ps (below), and the scan
hops' 3.5 ps is rounded up to 4 ps.

The port inputs and the few inner paths of the partition in shift mode read
far above their routed slack before routing, because their wires and the
test clock's branches are estimated poorly. A stage margin that covered them
would pad every scan hop. They are left to the routed repair, which sees
their extracted wires. At 1.0 the margins were 15 ps before routing and
5 ps after it, and the 15 ps padded 3,720 of the partition's 7,157 scan
hops, whose slack on the placement estimate lies mostly between 5 and 15 ps.
At 7 ps the count falls to 294.

The margins bound the repair from below only. By default the router also
pads ends that already meet its margin, for coupling and variation that the
sign-off does not time, and at the top that padding and the global-route
repair made up most of the 6,354 hold buffers of run 023 (run 024). The
repair now leaves every end that meets its margin as it is, and it may use
the kit's delay cells (HB1xp67 to HB4xp67), one of which takes the place of
two to four buffers. At the top, the global route estimate read the
capture clocks of the engine inputs and of the partitions' outputs 16 to
33 ps later than the placement estimate, and 20 ps later than the routed
design at the one end compared, so that the global-route repair padded ends
that met hold once routed. The top's global-route repair therefore takes
the scan hops alone, for which its margin was derived, and leaves the other
ends to the routed repair, as the table above states. The partition's
estimate errors of those classes lie within its margin, and its
global-route repair takes every end.

The partition's inputs that face the top count on a minimum input delay of
20 ps. The top's earliest arrival at those pins, read flat at FF on release
1.0 by ``make boundary_arrival``, is 38.8 ps after the partition's reference
register (scan_in of u_port0, in shift mode) and 57.3 ps in the functional
mode. A guard of 15 ps for the top's later changes leaves 23.8 ps, rounded
down to 20 ps. ``make boundary_arrival`` holds the top to it in make signoff.
Once the repair kept no slack in hand, the top's scan inputs reached the
partitions' scan_in pins 7.5 ps after the reference in shift mode, which
met the views' hold but not the budget. A pin's view slack is its arrival
after the reference, less the budget, plus the partition's own slack there
(3 to 7 ps), less the 8 ps uncertainty, plus about 28 ps of reconvergence
credit on the test clock. The top's flow therefore repairs the partitions'
scan inputs to 29 ps of view slack, which gives the budget and a guard of
2 ps for the last wire, which the check leaves out. In run 024 (x8) the
earliest scan input then arrived 35.6 ps after the reference, and the
functional mode's earliest input 44.9 ps.

Setup is repaired at 10 ps on the tree and, at the top, at -2 ps on the
global routes. ``make hold_estimate`` on the gated RTL of release 1.1 found 34
endpoints under 10 ps on the global route estimate, all of which read 12.1 to
168.2 ps below their routed slack, while the routed design's worst setup
slack was +17.9 ps with no repair at all. At 10 ps the global-route repair
resized over 8,000 cells in a flow run for paths that met once routed, so it
now starts at the least of those errors below the tree's margin.

Release 1.3 changed the top's routed margin and setup margin after its
first build (run 037). On that top the flow's final timing read up to
4.7 ps more hold slack than the sign-off at the scan hops within 20 ps of
zero, through the two extractions alone, and up to 1.9 ps more at the port
inputs. With the 0.7 ps of flat timing, rounded up, the top's routed
repair aims 6 ps. The port delays count from the register nearest the mean
clock arrival, which the route and finish stages had picked on a
checkpoint without wires, 2.8 ps after the mean of the extracted tree.
Every port input then read 3.4 ps more hold slack in the routed repair's
session than in the final timing, so the top's route and finish stages
now read the constraints again once the wires are extracted. The top's
tree stage, the first to time the engine and register ports against the
built tree, keeps 30 ps of setup in hand, since an engine input into the
write-data pull's counter had ended at +24 ps with 10 ps. The partition
keeps its margins and its release 1.1 layout. The margins are given in the
following table.

==========================  ==============  ==============
Margin                      hau_port        hau
==========================  ==============  ==============
Setup, tree                 10 ps           30 ps
Setup, global route         10 ps           -2 ps
Hold, tree                  7 ps            7 ps
Hold, global route          7 ps            7 ps, scan hops only
Hold, routed                3 ps            6 ps
Constraints read again      no              after extraction
==========================  ==============  ==============
