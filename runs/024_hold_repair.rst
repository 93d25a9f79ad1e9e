.. ----------------------------------------------------------------------------
.. 024_hold_repair.rst  Hold repair kept to the derived margins
.. ----------------------------------------------------------------------------

=================================================
Run 024: hold repair kept to the derived margins
=================================================

1 Purpose
=========

Release build 023 missed the top's hold repair target: 6,354 hold buffers,
9.3% of the standard cells, against 5%. ``make hold_causes`` on that build
gave most padded ends a final hold slack of 40 to 80 ps, far above the
routed repair's 3 ps. This record traces the excess to the router's own
repair and gives the flow runs that judged each change. Every run restarts
from the tree database of the release build (5_1_tree or 5_cts of commit
119de4f) on 4 threads. Figures are the flow's own final timing on its
extraction and ``make hold_causes`` and ``make cell_classes`` on the flow's
parasitics. None of these runs went to the sign-off command.

2 Causes
========

One engine input end, u_wdata_pull.wdp_data[123], shows the chain of
events. Its hold slack at FF in shift mode is given in the following table.

=====================================  =========  ============================
Stage                                  Slack ps   Capture clock, required ps
=====================================  =========  ============================
Tree, placement estimate, no repair    -63.2      463.4
After the tree-stage repair (7 ps)     +20.5      454.0
Global route estimate                  +2.4       469.9
Final, after two more buffers there    +61.0      450.1
=====================================  =========  ============================

The global route estimate put the capture clock 16 ps later than the
placement estimate, and 20 ps later than the routed design. At
u_resp_xbar.g_edge[0].data[5], fed from a partition output, the difference
was 33 ps. The global-route repair therefore padded ends that met hold once
routed. Its log reads 300 ends under the margin and 2,512 buffers added.

The router's hold repair also pads ends that meet the margin. With every
end under the margin set aside (run x2), its log reads::

    [INFO RSZ-0033] No hold violations found.
    [INFO RSZ-9495] 1868 endpoints meet hold too narrowly for coupling and
    variation. They are padded ...
    [INFO RSZ-0032] Inserted 2385 hold buffers.

The sign-off command times no coupling, and the flow's margins were derived
from measured estimate errors (doc/floorplan.rst, section 10), so this
padding is not needed. Each hold buffer gave about 16 ps at FF, so an input
that needed 60 ps took four or five.

3 Runs
======

The top runs are given in the following table. Hold shares are of the
standard cells with taps. Setup is the flow's worst slack at SS in the
functional mode, hold its worst at FF.

=====  ==================================================  ================  =========  ========  ===========
Run    Change                                              Hold buffers      Setup SS   Hold FF   Result
=====  ==================================================  ================  =========  ========  ===========
023    release build                                       6,354 (9.3%)      +15.4      +12.7
x1     global-route repair of scan hops alone              6,372             +28.8      +12.7     no gain
x2     no global-route repair                              6,288             +24.3      +12.7     no gain
x3     repair only under the margin, every stage           3,521 (5.4%)      +25.5      +4.2
x4     x3, global-route repair of scan hops alone          3,407 (5.2%)      +25.9      +4.6
x5     x4 with the delay cells HB1xp67 to HB4xp67          1,555 (2.3%)      +60.6      +3.8
x6     x5, global-route setup repair of failing paths      not counted       +11.0      +3.8      rejected
x7     x5, partition budgets as minimum delays             not routed        -          -378.1    rejected
x8     x5, scan inputs of the partitions to 29 ps          1,628 (2.4%)      +62.1      +3.3      kept
=====  ==================================================  ================  =========  ========  ===========

Runs x1 and x2 kept the router's padding of ends that meet the margin, which
took the place of what they left out. Keeping the repair under the margin
(x3) halved the count, and the delay cells halved it again (x5). In x5 the
global-route setup repair sized 4,531 cells for nine ends at -100 ps on the
global route estimate, which read them far below their routed slack. It
cost about 300 um2 of area but gave +60.6 ps of setup. Run x6 limited that
repair to the failing paths, and the setup slack fell to +11.0 ps, thinner
than the 12 ps by which the sign-off read the release below the flow, so it
was not kept.

In x5 ``make boundary_arrival`` failed in shift mode: the top's scan inputs
reached u_port0/scan_in[15] 7.5 ps after the partition's reference, under its
20 ps budget. They had met the views' hold with the repair's margin, but the
views give hold as the partition needs it, not the budget. Run x7 set a
minimum delay at the pins, which the timer adds to the views' own hold
check, so the requirement counted twice (-378 ps on the tree). Run x8 repairs the
partitions' scan inputs to 29 ps of view slack instead (doc/floorplan.rst,
section 10). Its earliest arrivals were 35.6 ps in shift mode and 44.9 ps in
the functional mode, with the partition of run p7.

The partition runs are given in the following table.

=====  ==================================================  ================  =========  ========  ===========
Run    Change                                              Hold buffers      Setup SS   Hold FF   Result
=====  ==================================================  ================  =========  ========  ===========
022    release build                                       905 (4.5%)        +67.4      +1.2
p6     repair only under the margin, every stage           433 (2.2%)        +82.2      +3.5
p7     p6 with the delay cells                             230 (1.2%)        +68.3      +3.1      kept
=====  ==================================================  ================  =========  ========  ===========

Run p7's standard cells come to 4,090.3 um2 with taps, 4,062.0 without,
against 4,125.4 for the release.

4 Not checked
=============

These runs were not signed off. The delay cells' slew and capacitance, the
sign-off's hold on its own extraction and the power of the new layouts are
judged by the candidate run of the commit that holds these changes.
