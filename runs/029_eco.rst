.. ----------------------------------------------------------------------------
.. 029_eco.rst  The park point ECO of release 1.2 on the routed top
.. ----------------------------------------------------------------------------

=====================================================
Run 029: the park point ECO on release 1.1's top
=====================================================

1 Purpose
=========

Release 1.2 parks a context at its page-fault commit (specification,
section 5.7). The change is made as a functional ECO on the routed top of
release 1.1, whose database make rebuilds from rtl/ at the frozen commit.
This record gives the testbench runs on both RTLs, the ECO's attempts, and
the run that was kept, with its figures against the ECO's own goals. The
sign-off runs of the kept ECO are runs 030 and later.

2 Testbench on both RTLs
========================

The testbench patch adds the runs park_ready_low, refault and fault_burst.
They were run with assertions on a copy of release 1.1's RTL with only the
testbench patch applied, and on the patched copy of ``make eco_bench``.
All three fail on release 1.1 and pass on the patched copy, where all 12
runs pass. The first failing lines of each run on release 1.1 read as
follows. The refault run stops 2 us after its first error, so its cases in
a back-off round, behind another context's walk and across a resume (M4)
were also run alone, and each failed.

::

  == +test=park_ready_low
    217.131 ns ERROR page fault with the return held, cycle 16: HAU_PARKED reads 00000000, context 1 not parked 16 cycles after the last RX beat of its page fault
    229.377 ns ERROR port 2: line 06e61bdcb46 of context 1 sent before a resume, its command accepted 25 cycles after the last RX beat of the page fault of slot 0
    420.603 ns ERROR FAULTS with the return held: register 0018 reads 00000000, expected 00000001 under mask ffffffff
  BENCH FAIL 10 errors
  == +test=refault
    364.083 ns ERROR walk of context 3 ended after a second fault in the settle: HAU_PARKED reads 00000000, context 3 not parked 177 cycles after the last RX beat of its page fault
   1288.185 ns ERROR walk of context 4 ended after a second fault in the check pass: HAU_PARKED reads 00000000, context 4 not parked 553 cycles after the last RX beat of its page fault
   2051.205 ns ERROR walk of context 5 ended after a second fault in the back-off: HAU_PARKED reads 00000000, context 5 not parked 220 cycles after the last RX beat of its page fault
  BENCH FAIL after 12 errors
  == +test=fault_burst
    192.639 ns ERROR burst 0, cycle 16 after its last page fault: HAU_PARKED reads 000001fa, context 9 not parked 22 cycles after the last RX beat of its page fault
    200.175 ns ERROR FAULTS after burst 0: register 0018 reads 00000009, expected 00000010 under mask ffffffff
  BENCH FAIL after 12 errors

On the patched copy the sign-off command's lock, design, bench, coverage
and mutant checks pass (coverage notes, section 9). The bench takes 27.6 s
of its 40 s, of which the three new runs take 3.1 s.

The runs check only at the block's pins, so some limits remain. The walk's
phases are not visible there. The back-off case rests on the 32-cycle
back-off of the RTL, which the specification does not give. The bench
cannot tell whether a park or a resume wins in M4's one cycle, and bounds
the change from parked to unparked to within 12 cycles of the answer. The
pin bound is checked at 16 and 17 cycles exactly, without the 2 cycles of
each commit held back, and lines already queued at the fault are not
checked at the pins.

3 Synthesis of the patch
========================

The patched copy synthesizes to 44,443 cells of the top's own, against
37,608 at release 1.1, and 925.3 um2 more. The ECO's netlist patch compares
the 13,708 endpoints of both netlists by random simulation and by their
leaves, and finds 1,540 changed: 32 parked flags, 32 fault counter bits,
the park and counter clock gates' enables, and 1,474 new registers. It
copies 5,531 gates and removes 2 registers.

The first RTL patch read the slot's context copy by one 256-to-1
multiplexer in the commit's second stage (5,821 more cells, 812.1 um2).
Routed around the slot table it missed setup by 721 ps on that read, so
the read was split over the commit's two stages.

4 Attempts
==========

Each attempt started from release 1.1's routed top with its start cells
locked. The attempts on the first RTL patch were made in an earlier
session; their logs were lost when the build machine was replaced, and
their figures are those noted during the runs. The ECO's goals were first
set from the first patch's size, and set again from the second patch's
size before its first ECO run (``signoff/hau_eco.toml``).

=======  =============================================  ===========================================
Attempt  Change                                         Result
=======  =============================================  ===========================================
1        First patch, netlist edit script               Stopped in the edit script on a wrong pin
                                                        name, fixed
2        First patch, new cells legalized at no         Incremental global route overflowed by
         density limit                                  80,000 tracks and stopped (GRT-0232)
3        First patch, new cells spread by the global    Global route clean at 0.62. Incremental
         placer at densities 0.62, 0.45 and 0.35,       detailed route kept about 8,000, 360 and
         touched nets routed again                      200 to 500 violations in the channel
                                                        between the tag macros and bank 0
4        First patch, every signal net routed again     No violation after 743 s. Setup -721 ps on
                                                        the 256-to-1 read, hold -108 ps on scan
                                                        hops to new flops placed far from their
                                                        clock gate
A        Second patch, new registers anchored at their  No violation. Setup -48.0 ps, hold -16.7
         clock gate's sinks, every signal net routed    ps after the route. The unlimited repair
         again, repair of the whole top                 met timing at +24.6 / +3.9 ps but resized
                                                        10,418 start cells
B        As A, only the touched nets routed again       20,500 nets' wires taken off and 28,140
                                                        nets routed incrementally. Detailed route
                                                        ended with 730 violations, more nets than
                                                        tracks at x 105 to 128 um, y 83 to 99 um
C        A's route, repair only of the new cells and    Setup -29.5 ps left on start paths that the
         of start cells on their nets                   full route slowed, such as delivery's pick
D        A's route, repair also of start cells on       Met at the estimate, but A's pre-route
         paths under their margin                       repair had already resized 10,206 cells
F        As A, the pre-route repair held to the new     Setup +33.8 ps, hold -1.7 ps at the
         cells and their nets, repair as D              tx_fwd_clk_3 pin in shift mode at FF.
                                                        10,124 added, 326 removed, 324 resized, 35
                                                        moved. The sign-off found 3,906 nets with
                                                        partial parasitics and a repair buffer in
                                                        the test clock's feed
G        F's route, nets between held cells also held   Setup +10.8 ps, hold -2.2 ps at the same
         in the repair                                  pin. 9,243 added, 326 removed, 326
                                                        resized, 34 moved
H        As G from the start, new cells and nets named  As G, run again through every ECO step.
         with the database's escapes                    Kept
=======  =============================================  ===========================================

The resized cells of A came from the pre-route repair_design, which judged
every net of the top on its placement estimate and resized 10,206 start
cells, of which 5,997 were release 1.1's timing buffers. The start had met
every limit on its routed wires, so that repair acted on misses that the
estimate made, not the ECO. Attempt F holds every start cell that shares
no net with a new cell, and every net that the ECO did not touch, during
that repair.

The partial parasitics of attempt F came from the names of the new cells.
The database keeps the brackets of a flat name from the netlist escaped
(``unit_reset\[4\]``), and its lookup finds a name written either way, so
the ECO's own timing matched every pin. The new cells were created with
plain brackets, which the sign-off's extraction and timer read as bus
indices, so they left the new cells' pins out of 3,906 nets and could not
time the power workload. Attempt H creates them with the escapes. The
repair buffer in the test clock's feed came from the routed repair, which
could still buffer a start net between two held cells. Attempt G holds
those nets too.

The incremental route of the touched nets (attempts 3 and B) did not close
in any of four forms. The slot table holds about 7,000 new cells in the
channels around the tag macros, and the kept wires of the start leave too
few tracks there. Every signal net is therefore routed again, which costs
the nets-rerouted goal (section 6).
