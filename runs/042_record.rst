.. ----------------------------------------------------------------------------
.. 042_record.rst  Both levels of the mended RTL, recorded
.. ----------------------------------------------------------------------------

==============================================================
Run 042: release 1.4's layouts signed off and recorded
==============================================================

1 Purpose
=========

Run 042 built both levels of the mended RTL from synthesis at commit
60f3c3c, in a clone of the project with build/ a link to its own cache
folder, and ran ``make -k signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8``
on commit 6e87f8c, whose changes since 60f3c3c are documents alone. The
release commit 75bff38 adds the recorded figures, the top's cell area goal
of 9,410.5 um2 and the partition's list of ungated registers to these
files, so its layouts are run 042's.

2 Layout
========

The router's own final timing of both levels is given in the following
table.

=========================  =================  =================
Scene, setup / hold (ps)   hau_port           hau
=========================  =================  =================
func_slow                  +82.7 / +8.6       +44.3 / +28.9
func_fast                  +101.0 / +6.8      +96.2 / +6.5
shift_slow                 +1820.2 / +7.2     +1563.1 / +22.2
shift_fast                 +1895.5 / +3.9     +1773.4 / +6.3
=========================  =================  =================

The partition took 1 minute 42 seconds and the top 6 minutes at 4
threads. The stitch gave the partition 16 chains of at most 612 flops, and
the top 14 chains of 691 or 692, and the scan shift simulation passed on
all 78 chains.

3 Sign-off
==========

The partition gave SIGNOFF PASS, 27 checks passed. The top passed 28
checks and failed one item of its goals:

::

    FAIL  goals        7 of 8 items passed, 0 s
            fail cell_area_um2: 9284.9 (at most 9032.8)

9,032.8 um2 was release 1.3's goal. The mends add 335.0 um2 at synthesis
(34,621.7 against 34,286.7 um2 with the macros, from the synthesis of
f98ff54 and of 60f3c3c on this machine) and 586 registers, 42.7 um2 more
as scan flops, so release 1.4's goal is 9,410.5 um2 (commit d1638fd). The
main figures are given in the following table.

===============================  ==============  ==============
Figure                           hau_port        hau
===============================  ==============  ==============
Setup slack, SS                  +87.9 ps        +71.0 ps
Hold slack, FF                   +4.2 ps         +6.0 ps
Cell area                        4,054.7 um2     9,284.9 um2
Power, workload, TT              5.19 mW         100.94 mW
IR drop, VDD / VSS               0.32 / 0.31%    1.61 / 1.57%
Cells at synthesis               15,885          45,857
Line / branch coverage           99.46 / 99.49%  99.24 / 99.38%
Mutants, all / control           27/30, 18/20    26/30, 17/20
===============================  ==============  ==============

4 Own checks
============

Every own check of the make passed but one. The partition's clock gating
check failed on the TX FIFO's pointers:

::

    FAIL  clock_gating: u_tx_fifo.read_binary (12 bits) holds under logic of
          tx_side_clear, tx_side_reset without a gate and is not in
          flow/hau_port/ungated.txt

The FIFO mend makes a side's pointers hold while the side waits in reset
for the other side. In operation they count every beat, so a gate would
not open less often, and both groups are listed in
flow/hau_port/ungated.txt with that reason. The check then passed (82.9%,
2 groups listed), and the rest of the recovery checks, which the failure
had stopped, passed on the same build: hold share 0.6% and 2.3%, power
groups summing to the sign-off's 5.193 and 100.943 mW, own power 13.383
mW.

5 Not run
=========

The hand-off (make handoff) was not run on this build.
