.. ----------------------------------------------------------------------------
.. 019_hold_estimates.rst  Estimate errors behind the 1.1 repair margins
.. ----------------------------------------------------------------------------

=================================================
Run 019: estimate errors behind the 1.1 margins
=================================================

1 Purpose
=========

The hold repair of release 1.0 padded nearly every scan hop (run 018,
section 1), because the flow aimed 15 ps on placement estimates over the 8 ps
uncertainty. This record holds the measurements from which the margins of
release 1.1 were derived (doc/floorplan.rst, section 10). ``make
hold_estimate`` repairs a level's tree netlist for hold at 0 ps, routes it
with no further repair and times the placement estimate, the global route
estimate and the extracted wires of that one netlist, at FF in both modes,
one scene at a time, and setup in the functional mode at SS.

2 Runs
======

The runs are given in the following table. The 1.0 netlists are the tree
databases of runs 016 and 017, timed with the flow of the commit named.

=========  ==========  ====================================  =========================
Run        Level       Netlist                               Flow commit
=========  ==========  ====================================  =========================
019a       hau_port    run 016 tree, 1.0 constraints         6b69b3e (scripts only)
019b       hau         run 017 tree                          6b69b3e (scripts only)
019c       hau_port    run 016 tree, 20 ps input budget      aedd0f6
019d       hau         run 020 t2 tree (RTL of 4a97b1d)      330937c
=========  ==========  ====================================  =========================

3 Hold
======

Over the endpoints that end under 8 ps once routed, the estimates read the
routed slack as given in the following table (estimate less routed slack,
worst, in ps). Run 019d had no endpoint under 8 ps after routing.

==========================  ===========  ===========  ===========  ===========
Class                       019a place   019a route   019c place   019c route
==========================  ===========  ===========  ===========  ===========
Scan hops (90 and 298)      3.0          3.1          3.0          3.5
scan_in ports               22.0         6.7          13.3         4.7
Other ports                 none         none         12.2         3.6
Inner paths, shift mode     13.4         3.6          14.0         3.8
==========================  ===========  ===========  ===========  ===========

At the top (019b) only 132 RX data inputs and 2 scan inputs ended under 0 ps
in shift mode at FF, with errors up to 34.6 ps on placement and 41.5 ps on
global routes. No scan hop of either level ended under 0 ps. On the
partition's placement estimate before any repair, 39 of its 7,157 scan hops
stood under 0 ps, 294 under 7 ps and 3,720 under 15 ps in shift mode at FF.

On the tree netlists of runs 020 p2 and t1 (runs/020_recovery_runs.rst), every scan hop
under 6 ps of hold slack joined flops of two different clock leaves: 267 at
the top and 205 in the partition, with 143 and 39 under 0 ps. No hop between
two flops of one leaf fell under 6 ps.

The flow's timing of the final databases of runs 016 and 017 was compared
with the sign-off's, endpoint by endpoint, at FF. Over the endpoints within
20 ps of zero the flow read at most 2.1 ps more hold slack (1.8 ps on scan
hops), and over all endpoints at most 7.7 ps, on paths with 28 ps or more.
Flat timing of both levels read the partition's endpoints within 25 ps of
zero at most 0.7 ps below the partition's own timing.

4 Setup
=======

In run 019d, 34 endpoints read under 10 ps on the global route estimate,
each 12.1 to 168.2 ps below its routed slack. The routed design's worst
setup slack was +17.9 ps, with no setup repair after the tree.

5 Not checked
=============

The runs route without the routed repair, so their databases are not
sign-off candidates, and the sign-off command was not run on them. The
comparison of the flow's and the sign-off's timing covers endpoints under
60 ps only.
