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
The top of run 020 c3 stands on the views of partition c2, and a second
reading of its power on partition c3's views stopped on a net that the
extraction left without connections, since the top's routes and the
partition's abstract no longer belonged together.

The figures were therefore taken again on the build of the release
candidate itself, a fresh clone of commit dbbcec8, whose partition equals
partition c3 bit for bit (netlist and DEF). There the top's bench, size,
placement, slack, power and routing figures were recorded. The partition's
figures are those of partition c3, and the top's timed endpoints, exceptions
and excepted endpoints those of top c3. The sign-off command refuses to
record in a release run, so these were committed ahead of runs 022 and 023
(commit 119de4f).

2 Results
=========

Every check of these runs passed. The figures are given in the following
table against release 1.0.

=============================  ==============  ==============  ==============  ==============
Figure                         hau_port 1.0    hau_port 1.1    hau 1.0         hau 1.1
=============================  ==============  ==============  ==============  ==============
Setup slack, SS                +95.3 ps        +72.0 ps        +51.5 ps        +3.5 ps
Hold slack, FF                 +11.6 ps        +10.2 ps        +13.7 ps        +12.4 ps
Cell area                      4,461.4 um2     4,125.4 um2     8,394.8 um2     7,914.5 um2
Power, workload, TT            5.59 mW         5.20 mW         105.5 mW        78.85 mW, see below
Cells at synthesis             16,143          15,806          38,892          37,665
Wire length                    124,271 um      136,677 um      969,644 um      1,010,280 um
=============================  ==============  ==============  ==============  ==============

The top's power was read by its power check alone, after a run of the
partition's power check alone, and counts the four partitions at 0 mW. Of
its 78.85 mW, the top's own cells take 12.1 mW (16.3 mW at 1.0) and the
SRAMs 66.8 mW (38.8 mW of Liberty power and the 28.0 mW of the limits). A
whole run of the partition first adds its 5.20 mW four times, so the
release run reads about 99.6 mW, and its record check fails on that figure.
The item stands in signoff/pending.

The top of the clone differs from top c3 of run 020 although its RTL is
the same: its synthesis read the partition's new views, and its layout
moved with it. Its standard cells fell from 8,208.8 to 7,914.5 um2, its
hold repair rose from 4,650 to 6,354 buffers (9.3% of its cells), its wire
length rose by 9% and its worst setup slack fell to +3.5 ps.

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
runs.
