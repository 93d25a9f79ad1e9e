.. ----------------------------------------------------------------------------
.. 021_record.rst  Recorded figures of the 1.1 release candidate
.. ----------------------------------------------------------------------------

==============================================
Run 021: recorded figures of the 1.1 candidate
==============================================

1 Purpose
=========

The sign-off command's record check holds every release run to the figures
of runs/signoff.csv within 2%. The figures of release 1.1 were first taken
on the candidate layouts of run 020, partition c3 (the partition of c2
without the TX FIFO's pointer gates, commit 5f578c2) and top c3, by
``signoff run --record --only`` with the checks that give them: bench,
size, placement, routing, slack, constrained, exceptions, sdc and power.
They were not committed. The top of run 020 c3 stands on the views of
partition c2, and its power was read while the partition's run was being
written again, so it counted the partitions at 0 mW (78.9 mW in all). A
second reading of the top's power alone, on partition c3's views, stopped
on a net that the extraction left without connections, since the top's
routes and the partition's abstract no longer belonged together. The
release runs 022 and 023 therefore record their own figures (``--record``),
and runs/signoff.csv was committed after them.

2 Results
=========

Every check of the first runs passed. Their figures are given in the
following table against release 1.0. The top's power is left out, for the
reason above.

=============================  ==============  ==============  ==============  ==============
Figure                         hau_port 1.0    hau_port 1.1    hau 1.0         hau 1.1
=============================  ==============  ==============  ==============  ==============
Setup slack, SS                +95.3 ps        +72.0 ps        +51.5 ps        +56.6 ps
Hold slack, FF                 +11.6 ps        +10.2 ps        +13.7 ps        +11.0 ps
Cell area                      4,461.4 um2     4,125.4 um2     8,394.8 um2     8,208.8 um2
Power, workload, TT            5.59 mW         5.20 mW         105.5 mW        not read
Cells at synthesis             16,143          15,806          38,892          37,713
Wire length                    124,271 um      136,677 um      969,644 um      927,446 um
=============================  ==============  ==============  ==============  ==============

The top's own power, read from the first run's power table by cell, is
12.13 mW against 16.34 mW at 1.0, and its SRAMs take 38.76 mW of Liberty
power as at 1.0.

Before run 021 the partition of run 020 c2 went through a whole sign-off
run. Every check passed but the gate-level simulation, which failed every
run from every start state: the testbench saw tx_fwd_clk rise at 0.000 ns
with tx_clk. The top's gate-level simulation failed the same way. With the
TX FIFO's pointer gates taken out (commit 5f578c2) the top's passed all 18
runs, and partition c3 was built without them. Its power rose from 5.128 to
5.196 mW, 0.004 mW under the partition's 1.1 goal of 5.2 mW.

3 Not checked
=============

The partition's gate-level simulation was not run again before the release
runs, and the top was not rebuilt on partition c3 before them.
