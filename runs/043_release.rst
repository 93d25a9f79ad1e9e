.. ----------------------------------------------------------------------------
.. 043_release.rst  Release 1.4 from a fresh clone, runs 043 and 044
.. ----------------------------------------------------------------------------

==============================================================
Runs 043 and 044: release 1.4 signed off, its hand-off open
==============================================================

1 Release make
==============

Commit 75bff38 was cloned afresh, build/ was made a link to an empty cache
folder, and ``make -k signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` ran
from 15:51 to 16:59 on 15 cores, with a CI run beside it for 17 minutes.
It built both levels from synthesis, ran the sign-off command on each with
the release bars, and ran every own check and recovery check.

::

    SIGNOFF PASS hau_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS hau: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Run 043 is the partition and run 044 the top. Both record checks passed
(19 of 19 figures within 2% of runs/signoff.csv), and every figure equals
that of run 042: setup +87.9 / +71.0 ps, hold +4.2 / +6.0 ps, cell area
4,054.7 / 9,284.9 um2, power 5.193 / 100.94 mW. The excerpts stand in
signoff/reports/hau_port_run043.txt and hau_run044.txt. All 43 own and
recovery check lines of the make read PASS.

2 Hand-off
==========

``make handoff HANDOFF_RUN="runs 043 and 044"`` ran for 9 minutes. Its SDC
comparison passed at both levels in both modes and corners, the largest
difference 0.001 ps. Its view accuracy check failed on one row:

::

    FAIL  view_table: func slow u_port3 into setup: the view reads 173.28 ps,
          flat 140.28 ps, 33.00 ps optimistic (bound 6.00)

The flat row's path runs from the top's scan_in[69] to the SI pin of
u_port3/u_tx_fifo/g_entry[7].stored[0], a scan path that the functional
SDC times and the partition's view does not. The view's own worst path
into port 3 is wdp_data[69] at 173.28 ps; its flat figure was not read.
No other row of the table is more than 0.06 ps optimistic. The stitch
change of release 1.4 put this flop at the head of a chain, which is the
likely reason the row appears now and not at 1.3; that was not traced. The
make stopped there, so the latency table and the manifest of the hand-off
were not written in this make. The check is open and was not changed.

3 Not run
=========

The latency table of the hand-off was written by ``make latency_table``
on the project's build of the same RTL (integration notes, section 9),
not in this clone.
