.. ----------------------------------------------------------------------------
.. 046_release.rst  Release 1.4 from a fresh clone, runs 046 and 047
.. ----------------------------------------------------------------------------

==============================================================
Runs 046 and 047: release 1.4 signed off and handed off
==============================================================

1 Release make
==============

Commit cf26271 was cloned afresh, build/ was made a link to an empty cache
folder, and ``make -k signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` ran
from 20:35 to 21:41 on 15 cores. It built both levels from synthesis, ran
the sign-off command on each with the release bars, and ran every own
check and recovery check.

::

    SIGNOFF PASS hau_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS hau: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Run 046 is the partition and run 047 the top. Both record checks passed
(19 of 19 figures within 2% of runs/signoff.csv, recorded in run 042). All
43 own and recovery check lines of the make read PASS. The excerpts stand
in signoff/reports/hau_port_run046.txt and hau_run047.txt. The main
figures are given in the following table beside those of the first build
of release 1.4 (runs 043 and 044).

===============================  ==============  ==============  ==============
Figure                           hau_port 046    hau 044         hau 047
===============================  ==============  ==============  ==============
Setup slack, SS                  +87.9 ps        +71.0 ps        +59.9 ps
Hold slack, FF                   +4.2 ps         +6.0 ps         +4.7 ps
Flat setup SS / hold FF          top only        +44.3 / +6.5    +59.3 / +7.1
Cell area                        4,054.7 um2     9,284.9 um2     9,255.3 um2
Power, workload, TT              5.193 mW        100.94 mW       100.87 mW
clk_core insertion / skew, SS    227.3 / 13.0    454.6 / 63.2    450.9 / 98.9
Hold repair, share of cells      0.6%            2.3%            2.0%
SLVT share                       3.6%            5.0%            5.8%
===============================  ==============  ==============  ==============

The partition equals run 043 in every figure. The top's netlist differs
from run 044's from placement on, since synthesis reads the functional
constraints (run 045), and equals the build of run 045 in the project's
own folder: its final timing, clock report, view table and lane-group
table read the same figures.

2 Hand-off
==========

``make handoff HANDOFF_RUN="runs 046 and 047"`` ran for 14 minutes and
passed every check. Its SDC comparison passed at both levels in both modes
and corners, the largest difference 0.001 ps. The view accuracy check
passed:

::

    VIEW TABLE PASS: 64 boundaries, no view more than 6 ps optimistic

The largest optimism of a view is 0.09 ps into port 3 (func SS setup) and
0.32 ps out of port 1 (func SS hold). The latency table passed with the
figures of release 1.4's RTL (14 and 10 core cycles, 18.00 link cycles and
4.00 core cycles a line), and the manifest names runs 046 and 047 and
commit cf26271 with no local changes, and lists 28 files. The integration
notes give the hand-off's records in sections 3.1, 6, 7.1 and 9.

3 Not run
=========

The per-pin comparison of views and flat timing in run 045 was a probe
outside the tree, and was not repeated on this build. The pictures and
the congestion map were drawn from this build after the make.
