.. ----------------------------------------------------------------------------
.. coverage.rst  Code coverage of the RTL and the points not reached
.. ----------------------------------------------------------------------------

==============
Code coverage
==============

1 Figures
=========

Coverage is the sign-off command's coverage check: every run of the
testbench on the RTL, lines and branches, each module counted once over
its instances. No code is excluded, and no pragma switches coverage off.
The check runs in CI at both levels from the RTL freeze on. The figures are
from the clean-checkout sign-off of commit def755f (runs 014 and 015), which
holds both RTL changes after the freeze. They are given in the following
table.

=========  ======================  =======================  =====
Level      Lines                   Branches                 Limit
=========  ======================  =======================  =====
hau        99.5% (1,470 of 1,478)  99.0% (608 of 614)       90%
hau_port   99.4% (538 of 541)      99.5% (192 of 193)       90%
=========  ======================  =======================  =====

2 Points not reached
====================

Every point that the runs of commit 8b1e002 do not reach was read in the
RTL. A probe bound into the design over all eight runs, outside the
repository, counted the conditions named below. Each point is given in the
following table with the reason that no input sequence reaches it.

=============================  ==================================================================
Point                          Reason
=============================  ==================================================================
hau_tx_link.sv, the second     A pull that waits, is presented, is accepted or is outstanding
outstanding pull moving        owns its own line buffer in the pulling state, and the port has
forward while a new pull is    two line buffers. A line leaves that state only with its last
accepted                       beat, which pops the outstanding head in the same cycle, or when
                               its waiting pull is dropped. Three pulls in flight, which the
                               branch needs, cannot occur. The probe counted none.
hau_chain.sv, a second append  The delivery pick offers no slot in the cycle after a take, so
into a queue of one, and the   delivery never reads the chain in two cycles in a row. An
bypass from the second entry   allocation needs room in the append queue in the cycle before,
                               and that cycle pops the queue, so the queue never holds two
                               entries. The probe counted no two reads in a row.
hau_line_track.sv, the         The walk state has six codes of eight. Reset loads the idle state
default arm of the walk state  and every arm loads one of the six.
hau_slot_table.sv, the even    Outside a wait the even commit always wins the channel, so an even
commit lane queued while its   commit waits only behind an odd one that waits too. That needs two
channel is busy (three         commits in a row from one port, which the port's commit spacing
branches)                      prevents. The probe counted no even commit waiting, and 19 to 82
                               odd commits waiting a run.
=============================  ==================================================================

The append queue of hau_chain.sv has since been cut to one entry, and its
second entry, bypass comparison and multiplexer are gone. The
specification, section 8, gives the reason. An assertion in hau_chain.sv
stops simulation when an append meets a queued append that is not written
in the same cycle. Two copies of the RTL, built outside the repository,
trip it in the workload run. One repeats every delivery read in the next
cycle (at 169 ns), and the other drops the allocation's wait for room in
the queue (at 238 ns). In run 015 the points of the table that are not
reached are the other three, and the one of delivery given below.

The other points stay in the RTL. The reason for keeping each, and its
cost, are given in the following table. The walk state's default arm stays
as written.

===========================  ===================================================  ==========================
Point                        Reason for keeping                                   Cost
===========================  ===================================================  ==========================
hau_tx_link.sv, third        The outstanding queue handles a push and a pop in    Two multiplexer inputs on
outstanding pull             one cycle in every state, like any request FIFO.     one-bit line registers
                             Its bound of two rests on the line buffers and
                             their pulling state, not on the queue itself. The
                             partition is signed off at the frozen RTL, and a
                             change would need it hardened again.
hau_slot_table.sv, even      Each commit channel is a two-input arbiter with a    22 flops (a wait flag, an
commit lane                  wait register for each port. Without the even        8-bit slot and a 2-bit
                             register the channel would depend on the fixed       status per channel) and
                             priority of the even port and on the commit          their multiplexers, under
                             spacing of the partition, a property of another      0.1% of the top's cells
                             level, and a commit would be lost without notice
                             if either changed.
===========================  ===================================================  ==========================

One further point is not reached by the runs of run 015. In
hau_deliver.sv, line 1 moves up while still fresh only when a fault notice
is taken behind a read line in the cycle in which that line's last bank
read is granted, and no run of run 015 gives a page fault at that cycle.
Before commit 868e482 the runs reached it through a line taken behind a
waiting write completion, which delivery no longer takes. A mutant that
holds such a line's context at its old value survives in run 015 for the
same reason. The scenario of section 5 now reaches the point.

3 Points reached by directed scenarios
======================================

The following points were not reached by the earlier runs. Each is now
reached by a scenario of its own, whose checks fail on a copy of the RTL
with the fault that it targets.

=====================================  =========================================  ===========
Point                                  Scenario                                   Run
=====================================  =========================================  ===========
TX reset while a sent NAK is           tx_reset_with_nak_unanswered               resets
unanswered
A line buffer being pulled, freed      tx_reset_with_pull_waiting                 resets
when its waiting pull is dropped
Abort on the second delivery channel   walk_puts_back_a_second_delivery_line      cases_a
Walk waiting for a stalled delivery    walk_waits_for_a_stalled_delivery          cases_a
Walk start with no head line           second_walk_of_an_emptied_chain            cases_a
Expected response taken in the cycle   expected_response_before_a_nak_trailer     cases_b
before a NAK trailer leaves
Fault notice taken at a read's last    notice_taken_at_the_last_bank_read         notice_order
bank read, line 1 moving up fresh
=====================================  =========================================  ===========

4 Fault notice order
====================

The scenario fault_notice_behind_a_taken_write, the run notice_order,
takes a write completion of context 28 into delivery behind a stopped read
return and then answers the context's next line with a page fault. On the
RTL frozen at commit 43a9676 the run failed with the following line.

::

  710.739 ns ERROR transfer of context 28 presented at 709.798 ns, ahead of the fault notice of line 2 (context 28 id 1 fragment 0  read address 070f12ce194 slot 16)

The write completion went out after a fault notice of its context that was
due first. Section 5.3 of the specification allows that order only for a
read line whose beats have started. From commit 868e482 on, delivery holds
a line that has not started from the edge that takes a page fault until
the notice is taken, and the notice then goes ahead of that line. The run
is one of the sign-off bench's runs, and in run 015 all nine runs pass.

An assertion in delivery checks that a notice waits only behind a read
whose beats have started. On a copy of the RTL in which the notice is not
moved ahead, the run stops on that assertion at 441 ns, in a simulation
with assertions enabled.

5 Survivors of run 015
======================

The mutant check of the top in run 015 left two survivors that no
argument sets aside. Each is now caught by a scenario of its own, as given
in the following table. The numbers are those of run 015.

======  =======  ==============================================  ========================================  ============
Mutant  Draw     Change                                          Scenario                                  Run
======  =======  ==============================================  ========================================  ============
98      control  hau_tx_link.sv line 596 in port 2, the test     expected_response_before_a_nak_trailer    cases_b
                 for a pending NAK held true
12      all      hau_deliver.sv line 245, the fresh flag of      notice_taken_at_the_last_bank_read        notice_order
                 line 1 held low in the choice of its context
======  =======  ==============================================  ========================================  ============

In expected_response_before_a_nak_trailer the host sends a link packet with
a broken CRC on each port, and then the expected response after a gap of
29 to 35 link cycles. At a gap of 32 the response is taken in the cycle
before the trailer of the port's link packet leaves with the NAK, on every
port. The port must then hold no NAK as sent. A second broken link packet
follows with no response behind it, and it must be answered by a NAK
within 150 core cycles. Mutant 98 records the NAK of that trailer as sent,
although the response has cleared it, so the second broken packet finds a
NAK sent and none goes out. On the mutated design of the mutant check with
mutant 98 selected, the run failed with the following line.

::

  11924.307 ns ERROR port 2: no NAK for a broken link packet, after a response sent 32 link cycles behind another

A copy of the RTL with the change in every port fails on all four ports.

In notice_taken_at_the_last_bank_read the engine holds the read return
while a read of context 2 has two beats taken, and a line of another
context is answered page fault. The return moves again 12 to 16 core
cycles after the answer, in ten steps. In one step the notice is taken
behind the read in the cycle of the read's last bank read and moves up
while still fresh. Mutant 12 then gives the notice the context that line 1
held before. On the mutated design with mutant 12 selected, and on a copy
of the RTL with the change, the run failed with the following line.

::

  2402.571 ns ERROR fault notice for context 7 id 0 fragment 0 names no outstanding line

The notice belonged to context 8. On the RTL both runs pass, in the
sign-off bench and with assertions enabled. The sign-off command's bench
and mutant checks, run alone on commit 6917a6e and not as a numbered run,
pass. The mutant check catches both mutants, and the top stands at 27 of
30 over all modules and 17 of 20 in control logic, against 26 and 15 in
run 015.

6 Survivors of the partition's mutant check
===========================================

The sign-off command's bench and mutant checks of hau_port were run alone on
commit f0c7fde, with the output folder build/signoff/mut_hau_port, and not
as a numbered run. Both pass. The mutant check catches 28 of 30 mutants over
all modules and 18 of 20 in control logic, and it proves one more mutant
equivalent. The mutant check of the partition in release run 016 has the
same draw and the same verdicts. Four mutants survive. None of them changes
what the interface notes let a receiver see, so no scenario is added for
them. They are given in the following table with the reason. The numbers are
those of the check.

======  =======  ============================================  ================================================
Mutant  Draw     Change                                        Reason that no scenario catches it
======  =======  ============================================  ================================================
7       all      hau_tx_launch.sv line 19, tx_start loaded     tx_start is high only while the TX side is in
                 high in reset                                 reset and tx_valid is low. The interface notes,
                                                               section 4.2, give tx_start no meaning while
                                                               tx_valid is low.
23      all      hau_tx_link.sv line 834, the test for a       Equivalent. A line dropped while it is sent is
                 pulling line also true for a line being       marked stale, but the flag is read only when a
                 sent                                          pull fills the line, and the reserve before that
                                                               pull clears it.
100     control  hau_reset_bridge.sv line 69, echo_in_b left   The TX side leaves a reset of its own before the
                 out of the TX side's FIFO reset               clk_core side. At the specified clocks the first
                                                               packet after the reset still leaves in the same
                                                               cycle.
107     control  hau_tx_link.sv line 458, bit 7 of the ack     Equivalent. The time-out comes in the same cycle.
                 time-out counter read inverted
======  =======  ============================================  ================================================

The evidence for each mutant was taken outside the repository, on copies of
the RTL with the change in every port, and with a probe that recorded port
0's outputs in every cycle.

On the copy with mutant 7 the nine runs pass. Port 0's outputs differ from
those of the RTL only in cycles in which the TX side is in reset and
tx_valid is low. These are the 35 cycles of the first reset in each run and
up to 257 more in the runs with further resets. A check of tx_start in those
cycles would test more than the interface states. The mutant can be caught
only once section 4.2 of the interface notes states that tx_start and
tx_data are low while tx_valid is low, as the launch flops drive them.

Mutant 23 rests on two properties of the line buffers. A pull fills only a
line in the pulling state, and a line enters that state only through a
reserve, which clears its stale flag. A line being sent becomes free before
it is reserved again. A waiting pull's line is always in the pulling state,
so the mutated test never frees a line being sent either. The probe checked
both properties in every cycle of the nine runs and found no exception. No
run drops a line of port 0 while it is sent, so the mutant is not active in
the nine runs. A scenario outside the bench, a stream of 200 writes on port
0 with 8% of the block's packets corrupted and 4% dropped at the host,
activated it nine times. The stale flag of a line being sent was then set in
90 cycles, and port 0's outputs equalled those of the RTL in every cycle.

The bridge of mutant 100 holds the TX side in reset until the echo of its
own request has cleared, so after a reset of tx_clk alone the TX side leaves
reset after the clk_core side. With the change the TX side leaves five
tx_clk cycles earlier in the runs, while the clk_core side is still in
reset. A packet leaves the TX FIFO only once two of its beats are visible.
The clk_core side writes the first beat of a packet in its third cycle out
of reset at the earliest and the second beat in the fourth, at least 3.76 ns
after its release. Its free count is zero in its first cycle, the launch is
taken in the second and the header is written in the third. The TX side of
the RTL leaves reset at most 3.0 ns after that release, so it sees the
second beat at the same edge as the mutated one. On the copy with the change
the nine runs, a scenario outside the bench with 60 TX resets of port 0 in
random traffic, and one with 40 resets of 40 tx_clk cycles on an idle port 0
gave port 0 outputs equal to those of the RTL in every cycle. In 5 of the 40
long resets the first beat was written before the TX side of the RTL left
reset. The second beat came 0.87 ns or more after it. If tx_clk is held low
in that window, the mutated TX side can start the first packet earlier, with
the same beats. The interface notes give no time for the first packet after
a TX reset, so the bench does not test it.

Mutant 107 inverts bit 7 of the counter where it is read. From a cleared
counter, the value read after k steps is k when k is odd, and k with bit 7
inverted when k is even. The only reader compares it with 1023. That value
is odd, and no even k reads as 1023, so the time-out comes after 1023 steps
in both. A k-induction proof outside the repository, of the counter as
written against the mutated counter under any sequence of clearing inputs,
shows equal time-outs in every cycle. The same proof with bit 0 inverted
instead fails at step 512, so it can fail.

7 Survivors of release run 017
==============================

The mutant check of the top in release run 017 caught 27 of 30 mutants over
all modules and 17 of 20 in control logic. Six mutants survived. Mutant 95
is now caught by a new scenario. The other five change no output of the
block under any input that the interface notes allow, and no scenario can
catch them. Each is given in the following table with its scenario or the
reason. The numbers are those of run 017.

======  =======  ==============================================  ================================================
Mutant  Draw     Change                                          Scenario (run), or reason that none catches it
======  =======  ==============================================  ================================================
95      control  hau_tx_link.sv line 809 in port 1, the TX FIFO  write_replay_after_tx_reset (resets)
                 reset left out of the end of a line being sent
7       all      hau_reset_bridge.sv line 54 in the RX bridge    The echo of the request returns within about
                 of port 0, the clk_core request held for one    eight core cycles, and a core reset lasts at
                 cycle instead of until its echo returns         least 16 by section 5 of the interface notes.
                                                                 The request then ends with the reset in both.
14      all      hau_line_alloc.sv line 127, bit 8 of the        Equivalent. The allocation address is read only
                 allocation address set in every cycle without   in the cycle after a take, in which it holds the
                 a take                                          new line's address.
15      all      hau_tx_fifo.sv line 133 in port 0, bit 60 of    Equivalent. The test then also matches opcode 3,
                 the head left out of the test for a write       and the block writes no packet with that opcode.
                 header
93      control  hau_tx_link.sv line 832 in port 1, the stale    Equivalent. A line becomes full only with its
                 flag of a full line cleared when the line is    stale flag clear, and the flag is set only while
                 dropped                                         the line is being pulled.
94      control  hau_resp_xbar.sv line 250, the round-robin      The order of bank writes between ports is free
                 pointer of bank 6 kept after a grant to port 3  by section 6 of the interface notes and is seen
                                                                 only as latency, for which no bound holds under
                                                                 contention.
======  =======  ==============================================  ================================================

In write_replay_after_tx_reset each port is given five writes, which the
host accepts without acknowledging any. When the header of the second write
is on the port's pins, tx_rst_n is held low for 16 link cycles. The TX
FIFO's reset then reaches the clk_core side while the builder writes the
data of a write, and that line buffer is freed by the reset instead of by
the end of its data. The port replays all five writes after the reset. It
pulls the data of the next write while the current one is sent, as section
7.8 of the specification gives, so each replayed write header must follow
the one before it within 18.5 ns. On the RTL every port replays the five
headers 18.0 ns apart. Mutant 95 keeps the line in the sending state until
the data of the next write has been written. The port then has one line
buffer for the first replayed write and pulls the second only after it. On
a copy of the RTL with the change in every port, built outside the
repository, the run failed on all four ports, with lines such as the
following.

::

  7602.411 ns ERROR port 1: replayed write 1 sent 29.0 ns after the one before it, 18 link cycles expected

The scenario tx_reset_in_write_packet of the resets run also resets each
port inside a write. The line that the mutant holds is freed there by the
end of the replayed write, before the stream whose rate that scenario
checks.

The sign-off command's bench and mutant checks of the top were run alone on
commit f0fec77, with the output folder build/signoff/mut_hau, and not as a
numbered run. Both pass. The mutant check draws the same mutants as in run
017 and catches mutant 95 in the resets run. The top stands at 27 of 30
mutants over all modules and 18 of 20 in control logic, against 27 and 17
in run 017. The other five survive, as given above. The partition's bench
and mutant checks, run alone on the same commit with the output folder
build/signoff/mut_hau_port, also pass. They catch 28 of 30 mutants over all
modules and 18 of 20 in control logic, and the four survivors are those of
section 6. Both output folders are in the build tree and not in the
repository.

The evidence for the other five mutants was taken outside the repository, on
copies of the RTL with each change, made in all four ports for a mutant
inside a port, and with a probe that folded every output of the block into a
checksum at every edge of its clock. On each copy the nine runs of the bench
at commit f0fec77 pass, and the checksums equal those of the RTL in every
run. On the copy with mutant 95 and the bench before that commit, the
checksum of the resets run differs from that of the RTL, which shows that
the comparison can fail.

The RX bridge of mutant 7 holds its clk_core request until the echo from the
rx_clk side has come back through two synchronizers of three flops each, at
most three rx_clk and three clk_core cycles after the request. The request
is set by the port's core reset, which lasts as many clk_core cycles as
rst_core_n is held low, and section 5 of the interface notes requires 16.
The echo has therefore returned before the reset ends, and the request falls
with the reset, as it does with the change. A counter in the probe found no
cycle in the nine runs in which the request was held after the reset
without its echo, the only state in which the change acts. With a core
reset of three cycles, which the interface notes do not allow, the counter
found four or five such cycles in every port, and the outputs of the copy
with the change differed from those of the RTL.

The allocation register of mutant 14 loads a line in the cycle of its take,
and alloc_valid is high only in the next cycle. The tag table write is
enabled by alloc_valid. An idle port's request register loads the address in
every cycle while it is empty, but becomes valid only on a bypass, which
needs alloc_valid. The port's input register also copies the address in
every cycle and is read only after a request has been taken.

The builder of mutant 15 writes a packet start only with the read or write
opcode of a request header, or with the constant link or init opcode
(1, 2, 8 or 9). Of these the changed test matches only the write opcode, as
the RTL does.

The line state of mutant 93 enters the full state only from a fill that
finds the stale flag clear, and the flag is set only in the pulling state.
A full line therefore always has a clear flag, and clearing it again changes
nothing. The probe checked this in every cycle of the nine runs and found no
exception.

With mutant 94 the pointer of bank 6 differed from the one that the RTL's
rule gives in 20,275 cycles of the nine runs, and the grant of bank 6
differed in 10 of them. In those cycles another requesting port wrote the
bank first, and the checksums of the outputs stayed equal. The precedence
of a port that holds two chunks does not depend on the pointer, and the
staging's assertion against an overrun did not fire on the copy, which was
built with assertions enabled. A scenario could catch the mutant only by
requiring one order of bank writes, or a latency under contention, and the
interface notes leave both free.

8 Survivors of release 1.1
==========================

The gated RTL of release 1.1 moves line numbers and changes the draw of
mutants. The CI run of commit a0797c0 left the survivors given in the
following table, each of which stands for one of release 1.0 except
mutant 14 of the top.

=========  ======  ========  =============================================  ====================
Level      Mutant  Group     Place                                          At 1.0
=========  ======  ========  =============================================  ====================
hau_port   7       all       hau_tx_launch.sv line 19, the reset value of   7
                             tx_start
hau_port   23      all       hau_tx_link.sv line 932, the pulling state's   23
                             test of the stale flag
hau_port   100     control   hau_reset_bridge.sv line 69, the TX bridge's   100
                             echo
hau_port   108     control   hau_tx_link.sv line 518, bit 7 of the timeout  107
                             count
hau        7       all       hau_reset_bridge.sv line 54 in the RX bridge   7
hau        14      all       hau_line_alloc.sv line 107, the second         none
                             prefetch's enable
hau        16      all       hau_tx_fifo.sv line 133 in port 0, bit 60 of   15
                             the head
hau        96      control   hau_tx_link.sv line 930 in port 1, the stale   93
                             flag of a full line
hau        98      control   hau_resp_xbar.sv line 250, the round-robin     94
                             pointer of a bank
=========  ======  ========  =============================================  ====================

The reasons of sections 6 and 7 hold for the eight that release 1.0 had.
Mutant 14 forces the second prefetched slot to load also when the first
takes the pick. The second entry is always empty at that moment, so the
load changes nothing that the ports can see. This was found by reading the RTL; no proof
or probe was run on it, and the locked testbench cannot be given a scenario
for it in release 1.1.

9 Survivors of release 1.2
==========================

The sign-off command's lock, design, bench, coverage and mutant checks of
the ECO's configuration, hau_eco, were first run alone on the patched copy
that ``make eco_copy`` writes, at commit 8ca4ff7 with its working tree, and
not as a numbered run. All passed. The bench covered 99.48% of the lines
and 99.35% of the branches, and the mutant check caught 28 of 30 mutants
over all modules and 18 of 20 in control logic.

The release run 033, on the patched copy of commit 5271d9f, gave the same
coverage and caught 27 of 30 mutants over all modules and 18 of 20 in
control logic. Besides the four survivors of the run at 8ca4ff7, it left
mutant 16 alive, as release 1.1's run 027 did. Whether the run at 8ca4ff7
drew the same mutant 16 and caught it, or drew another, was not found,
since that run's mutant list was lost with its build machine. The survivors of run 033 are given in the following table. Each lies
at a place of section 8, and none lies in the code that the RTL patch
changes.

======  ========  =============================================  ====================
Mutant  Group     Place                                          At 1.1
======  ========  =============================================  ====================
7       all       hau_reset_bridge.sv line 54 in the RX bridge   7
14      all       hau_line_alloc.sv line 107, the second         14
                  prefetch's enable
16      all       hau_tx_fifo.sv line 133 in port 0, bit 60 of   16
                  the head
96      control   hau_tx_link.sv line 930 in port 1, the stale   96
                  flag of a full line
98      control   hau_resp_xbar.sv line 250, the round-robin     98
                  pointer of a bank
======  ========  =============================================  ====================

The reasons of sections 6 to 8 hold for all five.

The release run 036, on the patched copy of commit 63f97e4, gave 99.48% of
the lines and 99.35% of the branches, and caught 28 of 30 mutants over all
modules and 18 of 20 in control logic. Its survivors are 7, 14, 96 and 98
of the table above. It drew the same mutant 16 as run 033, the stuck bit 60
of port 0's TX FIFO head in its compare with OPCODE_WRITE, and proved it
equivalent to the design, so that it counts neither caught nor survived
(mutants.csv of the run's mutant check, where 2 mutants over all modules
and 1 in control logic are proved equivalent). Why run 033 counted it as a
survivor is not known: its mutant list was kept only as the console's
survivor notes, which do not say whether a proof was tried.

10 Survivors of release 1.3
===========================

Release 1.3 holds the park point change in rtl/, and its bench runs the
three park runs. The release runs 039 and 040 on commit 4d8de89 gave the
partition 99.46% of its lines and 99.49% of its branches, and the top
99.48% and 99.35%, with the points of section 2 alone left out. Both levels
caught 28 of 30 mutants over all modules and 18 of 20 in control logic. The
survivors are given in the following table. Each lies at a place of
section 8, and none lies in the code that the park point change added.

==========  ======  ========  =============================================  ==============
Level       Mutant  Group     Place                                          Reason
==========  ======  ========  =============================================  ==============
hau_port    7       all       hau_tx_launch.sv line 19, the reset of         Section 8
                              tx_start
hau_port    23      all       hau_tx_link.sv line 932, the pulling state's   Section 8
                              stale test
hau_port    100     control   hau_reset_bridge.sv line 69, the TX FIFO       Section 8
                              reset's echo
hau_port    108     control   hau_tx_link.sv line 518, bit 7 of the          Section 8
                              time-out counter
hau         7       all       hau_reset_bridge.sv line 54 in the RX bridge   Section 8
hau         14      all       hau_line_alloc.sv line 107, the second         Section 8
                              prefetch's enable
hau         96      control   hau_tx_link.sv line 930 in port 1, the stale   Section 8
                              flag of a full line
hau         98      control   hau_resp_xbar.sv line 250, the round-robin     Section 8
                              pointer of a bank
==========  ======  ========  =============================================  ==============

The top's mutant check proved mutants 11, 16 and 101 equivalent to the
design (mutants.csv of run 040), among them mutant 16 of sections 8 and 9,
the stuck bit 60 of port 0's TX FIFO head. Mutant 0 of the top, a changed
send limit in port 2's request link, was caught by the run fault_burst.

11 Survivors of release 1.4
===========================

Release 1.4 mends five faults of release 1.3 and adds their tests to the
bench. The recording run 042 and the release runs 043, 044, 046 and 047
gave the partition 99.46% of its lines and
99.49% of its branches, and the top 99.24% and 99.38%, with the points of
section 2 alone left out. The partition caught 27 of 30 mutants over all
modules and 18 of 20 in control logic, the top 26 of 30 and 17 of 20. The
survivors are given in the following table.

==========  ======  ========  =============================================  ==============
Level       Mutant  Group     Place                                          Reason
==========  ======  ========  =============================================  ==============
hau_port    7       all       hau_tx_launch.sv line 19, the reset of         Section 8
                              tx_start
hau_port    8       all       hau_reset_bridge.sv line 77, the RX bridge's   Open
                              seen flag in the core side's FIFO reset
hau_port    22      all       hau_tx_link.sv line 937, the pulling state's   Section 8
                              stale test
hau_port    100     control   hau_reset_bridge.sv line 77, the TX FIFO       Section 8
                              reset's echo
hau_port    110     control   hau_tx_link.sv line 523, bit 7 of the          Section 8
                              time-out counter
hau         3       all       hau_resp_xbar.sv line 202, the third staging   Open
                              entry's taken flag stuck at 0
hau         7       all       hau_reset_bridge.sv line 62 in the RX bridge   Section 8
hau         10      all       hau_regs.sv line 289, bit 8 of port 0's CRC    Open
                              error count
hau         14      all       hau_line_alloc.sv line 107, the second         Section 8
                              prefetch's enable
hau         97      control   hau_tx_link.sv line 935 in port 1, the stale   Section 8
                              flag of a full line
hau         98      control   hau_deliver.sv line 471, the skid drop in      Open
                              the output register's flag
hau         100     control   hau_resp_xbar.sv line 270, the round-robin     Section 8
                              pointer of a bank
==========  ======  ========  =============================================  ==============

Four survivors are new and open, and no better test was written for them
in this release. By reasoning, not traced in simulation: no run fills a
port's third staging entry (mutant 3 of the top), and no run takes a fault
while a read's first beat waits in the skid entry behind a full output
register (mutant 98). Mutant 10 of the top, which changes port 0's CRC
error count in its reset branch, and mutant 8 of the partition, the RX
bridge's seen flag in the core side's FIFO reset, were not analysed. The
line numbers of the survivors that section 8 explains moved with the
mends.
