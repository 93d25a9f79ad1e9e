.. ----------------------------------------------------------------------------
.. 041_mended_rtl.rst  First build and sign-off of release 1.4's RTL
.. ----------------------------------------------------------------------------

==============================================================
Run 041: the mended RTL laid out, two sign-off failures
==============================================================

1 Purpose
=========

Release 1.4 mends five faults of release 1.3's RTL (release notes,
section 1.2). Run 041 built both levels from synthesis in the project's own
build folder, at commit aae01c8, which holds every mend but the FIFOs',
and ran ``make -k signoff
SIGNOFF_JOBS=8`` without the release bars. The partition's sign-off failed
on two checks, and the top's run was stopped in its DRC step once both
causes were mended, since its inputs had changed.

2 Layout
========

The router's own final timing of the two levels is given in the following
table, beside the build of release 1.3's commit f98ff54 made on the same
machine, which repeated release 1.3's final DEF of the partition byte for
byte (MD5 ce8a9422).

=========================  =================  =================
Scene, setup / hold (ps)   f98ff54            Run 041
=========================  =================  =================
hau_port func_slow         not read           +63.1 / +8.3
hau_port shift_fast        not read           +1904.0 / +3.1
hau func_slow              +56.9 / +35.8      +57.3 / +22.2
hau func_fast              +89.3 / +7.1       +87.3 / +6.7
hau shift_fast             +1777.2 / +6.3     +1758.0 / +6.3
=========================  =================  =================

3 Sign-off failures
===================

The partition's gate-level check failed from random start 2 in every run,
at 0 ns, on the crossbar's staging assertion of the top's RTL:

::

    [0.000 ns] %Error: hau_resp_xbar.sv:211: Assertion failed in
    hau_tb.dut.u_resp_xbar.g_stage[2]: 'assert' failed.

A derived clock's first evaluation gives an edge while the staging flops
and the unit's reset still hold random values. The same run of the RTL
bench with ``+verilator+rand+reset+2 +verilator+seed+2`` failed the same
way. The RTL's assertions now wait for a flag that the unit's reset sets
and that starts low (commit 38eb18b), and that run passes from seeds 2 to
7 and from all ones.

The partition's crossing check failed on one scan chain end:

::

    u_tx_reset_bridge.hold_a to u_tx_reset_bridge.u_seen_in_b.stages[0]:
    stage 2 of 3 (u_tx_reset_bridge.u_seen_in_b.stages[1]) must feed one
    flip-flop of its own clock and nothing else, and feeds scan_out[1],
    u_tx_reset_bridge.u_seen_in_b.stages[2]

The stitch refused only a synchronizer's first stage as a chain end. It now
refuses every stage that a first stage reaches through flops alone and
that feeds only the next stage (commit f9e0f53). The crossing check of the
partition rebuilt with it passed (7 of 7 items).

4 Not run
=========

The top's sign-off did not finish, and the partition's other checks were
not read further, since both levels were built again for run 042.
