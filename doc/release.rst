.. ----------------------------------------------------------------------------
.. release.rst  Ankobra-HAU releases: contents, runs and known limits
.. ----------------------------------------------------------------------------

===========================
Ankobra-HAU releases
===========================

1 Release 1.4
=============

1.1 Release
-----------

Release 1.4 mends five faults of release 1.3's RTL, each seen at the
block's pins, and builds both levels again from synthesis with the flows
of release 1.3. It is commit cf26271. It was built from a fresh clone of
that commit, with build/ a link to an empty folder, by one ``make -k
signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8``. Run 046 is the partition
and run 047 the top, and both gave SIGNOFF PASS with the release bars and
nothing open (28 and 30 checks passed). Every own check of the make passed,
and ``make handoff HANDOFF_RUN="runs 046 and 047"`` then passed every check
and wrote the hand-off. The record of both runs is runs/046_release.rst.

The first build of release 1.4, commit 75bff38 (runs 043 and 044,
runs/043_release.rst), was signed off, but its hand-off stopped at the
view accuracy check. Commit cf26271 changes the top's functional
constraints alone (the last row of the table in section 1.2,
runs/045_view_bounds.rst). The partition of run 046 equals that of runs
042 and 043 in every figure. The record check compares both levels with
the figures of run 042 (runs/042_record.rst), and the top's lie within
its 2%.

1.2 Changes
-----------

The changes of release 1.4 are given in the following table. Each fault has
a test in the top's bench that failed on the RTL of release 1.3 and passes
on release 1.4's.

=====================================  ===============================================================
Change                                 Cause and effect
=====================================  ===============================================================
Port ready with one credit free        The ready flop of hau_tx_link asked for room for two lines
                                       whenever it was high, so with one request credit or one replay
                                       entry free it toggled every cycle. A retried line, picked again
                                       on a fixed loop of six cycles, sampled the same phase and was
                                       never sent again. Ready now asks for two only when a line is
                                       taken at that edge. A retried line that has its retry credit
                                       and finds the port busy holds the port until it is sent. Test:
                                       cases_a, retry_on_one_credit.
FIFO pointers at a reset of one side   A side in reset cleared its Gray pointer from any value to zero
                                       while the other side still ran, and the read side handed stale
                                       or never-written entries to the TX pins with tx_start (and to
                                       the decoder, for the RX FIFO). A side in reset now holds its
                                       pointers and clears them only while the reset bridge shows the
                                       other side in reset. Test: resets, core_reset_after_link_start
                                       and core_reset_on_idle_links_after_traffic.
NAK for an undefined opcode            A good-CRC response whose opcode is none of the host's was
                                       dropped without a NAK. The decoder now NAKs it without counting
                                       it in PORT_ERRORS. Test: link_errors, undefined_opcodes.
Skid entry behind a fault notice       A transfer waiting in the read return's skid entry left ahead
                                       of a fault notice of its context. A write completion now loads
                                       only into an empty output register, and a read's first beat
                                       waiting there is dropped and read again when a fault is taken.
                                       Test: notice_order, notice_ahead_of_skid.
One context at 4 core cycles a line    The next line of a context became a candidate six cycles after
                                       its head's take. The slot table now hands a new head that is
                                       done to delivery, which takes it four cycles after the head
                                       when the pick offers nothing else. Test: workload,
                                       return_one_context.
Bank pairs for delivery reads          A bank pair was offered to delivery only when no chunk wrote
                                       either bank, so with four ports writing the return lost a
                                       third of its reads and the ports fell to 21 to 31 link cycles
                                       a line. A pair is now offered in delivery's read order ahead of
                                       heads of ports that hold one chunk, and each port stages three
                                       chunks. Test: workload, single_line_reads.
Workload shapes                        The workload run adds a return stream of one context and
                                       single-line reads of many contexts on all four ports, with the
                                       eight link clocks at periods of 1.00004 to 1.00030 ns, and each
                                       FIGURE line gives the worst shape of its kind.
Assertions after reset                 The RTL's assertions judge only once a reset has reached their
                                       unit, since a gate-level run from a random start failed at 0 ns
                                       on the crossbar's staging assertion (run 041).
Scan chain ends                        No chain ends on a synchronizer stage that feeds only the next
                                       stage. The partition's crossing check had failed on a chain
                                       that ended on the second stage of a reset bridge (run 041).
Cell area goal of the top              9,410.5 um2: release 1.3's 9,032.8 plus the mends' synthesized
                                       335.0 and 42.7 for their 586 registers as scan flops.
Bounds on the PHY resets and scan      The top bounded rx_rst_n_P, tx_rst_n_P and scan_in with
inputs                                 -ignore_clock_latency. The partition's view folds its own clock
                                       tree into each pin's setup arc, so it read these bounds 72 to
                                       185 ps optimistic, and the hand-off's view accuracy check
                                       failed. The bounds now count the clock latency at the capture
                                       flop, and the views read them within 0.1 ps of flat timing
                                       (run 045).
=====================================  ===============================================================

Both levels are built again from synthesis with the flows of release 1.3.
The documents state the pin rules that the design keeps and a reader had
to guess: the notice order against presented transfers, the slot freed at
the read return's output stage, the command held by a full issue queue,
the TX side's bound at a core reset, the register fields' lags, the
spacing of init packets, and the NAK, time-out, link packet and credit
field rules of the specification, section 7.

1.3 Results of release 1.4
--------------------------

The main figures of the release runs 046 and 047 are given in the
following table beside those of release 1.3's runs 039 and 040. The README
gives every target.

===============================  ==============  ==============  ==============  ==============  ====================
Figure                           hau_port 1.3    hau_port 1.4    hau 1.3         hau 1.4         Limit or goal
===============================  ==============  ==============  ==============  ==============  ====================
Verdict, release bars            SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
Setup slack, SS                  +74.2 ps        +87.9 ps        +63.2 ps        +59.9 ps        >= 0
Hold slack, FF                   +5.1 ps         +4.2 ps         +3.8 ps         +4.7 ps         >= 0
Flat setup SS / hold FF          top only        top only        +56.9 / +7.1    +59.3 / +7.1    >= 0
Cell area                        4,062.1 um2     4,054.7 um2     8,601.1 um2     9,255.3 um2     4,250 / 9,410.5 um2
Power, workload, TT              5.15 mW         5.19 mW         99.45 mW        100.87 mW       5.2 / 102.1 mW
The top's own power              top only        top only        12.10 mW        13.31 mW        14.5 mW
Hold repair, share of cells      1.2%            0.6%            2.2%            2.0%            5%
TX spread, group / port          4.9 / 31.2 ps   2.8 / 11.0 ps   24.3 / 33.1 ps  7.6 / 17.6 ps   40 / 100 ps
clk_core insertion / skew, SS    218.9 / 11.4    227.3 / 13.0    445.6 / 51.2    450.9 / 98.9    595 / 100 ps
Cells at synthesis               15,806          15,885          43,027          45,857          32,000 / 80,000
Mutants, all / control           28/30, 18/20    27/30, 18/20    28/30, 18/20    26/30, 17/20    85% / 70%
Workload rates, link / return    18.00 / 4.00    18.00 / 4.00    18.00 / 4.00    18.00 / 4.00    18 / 4 cycles
===============================  ==============  ==============  ==============  ==============  ====================

The workload rates of 1.3 were measured on two link shapes and one return
shape. On the five shapes of 1.4's workload run, release 1.3's RTL gives
26.65 link cycles and 6.01 core cycles a line at the default seed, and
release 1.4's gives 18.00 and 4.00. The partition's TX spread falls to
2.8 / 11.0 ps now that the partition is built again (finding N2).

1.4 Earlier releases and the lock
---------------------------------

Release 1.3 stands on its release runs 039 and 040 (section 2), and is
rebuilt from its own commit as section 2.1 gives. The lock holds the
testbench as release 1.4 holds it (tb/), the two limits files and the
pending list. The ECO stage's scripts stay in the flow outside the build and
CI, and last ran for release 1.2 at commit 63f97e4 (section 2.4).

1.5 Known limits of release 1.4
-------------------------------

The limits known at release 1.4 are given in the following table.

=====================================  =========================================================
Limit                                  Figure and description
=====================================  =========================================================
New surviving mutants                  Mutants 3, 10 and 98 of the top and 8 of the partition,
                                       with no better test written (coverage notes, section 11).
clk_core skew, SRAM clock pins         98.9 ps of skew at SS against the 100 ps limit, since the
                                       link table's clock arrives 51.7 ps before the earliest flop.
                                       The tree stage's SRAM balancing moved its feed up one level
                                       of the tree and then had no weaker buffer (run 045). Two tag
                                       table pins arrive 0.2 ps early. Hold and the SRAMs' setup
                                       are met. Not mended.
Scan output bounds in the views        The partition's views read the functional bound on the
                                       scan outputs 62 to 216 ps pessimistic, since the bound
                                       ignores the clock latency and a view holds the partition's
                                       clock tree in its clock-to-output arc (run 045).
Core reset judge                       The host model judges the packets sent after the fall of
                                       rst_core_n only on settled links, and accepts a packet
                                       cut short whose header was well formed, so a stale whole
                                       link packet that repeats the block's field would pass.
Retry test timing                      Whether the one-credit retry hang shows depends on when
                                       the credit comes back against the retry loop. The test
                                       runs twelve directed rounds, and the failure on 1.3
                                       showed in round 1.
Bench time                             The sign-off's bench check reads 40.3 s for the twelve
                                       runs at the partition in run 046, over the 40 s that it
                                       advises. The top's mutant check ended 46 minutes into
                                       run 047.
Partition's power                      5.19 mW against its 5.2 mW goal, on the workload run's
                                       heavier traffic.
Limits of releases 1.0 to 1.3          No SRAM clock gating, typical-only SRAM models, DRC on
                                       a sample of windows, LVS without device extraction, the
                                       router's output-hold reading (finding G5) and the
                                       partition views (sections 2.5, 3.4, 4.4 and 5.4).
=====================================  =========================================================

2 Release 1.3
=============

2.1 Release
-----------

Release 1.3 takes the park point change of release 1.2 into the base design
and builds both levels again from synthesis, so that the signed-off block
parks a faulted context at its page-fault commit (specification, section
5.7). rtl/ holds release 1.2's RTL patch unchanged in function, tb/ the
locked testbench with release 1.2's testbench patch, and the top's bench
runs park_ready_low, refault and fault_burst. It is commit 4d8de89. It was
built from a fresh clone of that commit, with build/ a link to an empty
folder, by one ``make -k signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8``
and then one ``make handoff HANDOFF_RUN="runs 039 and 040"``. Run 039 is
the partition ``hau_port`` and run 040 the top ``hau``. The record of both
runs is runs/039_release.rst. Release 1.3 is rebuilt the same way from
commit 4d8de89.

Both levels gave SIGNOFF PASS with the release bars and nothing open (28
checks passed at the partition, 30 at the top), every locked limit and the
1.3 goals included, and every own check of the make passed, the recovery
checks included. signoff/pending is empty. The hand-off passed its own
checks: 28 files with a manifest of the clean commit 4d8de89, every
stand-alone SDC within 0.001 ps of the source constraints, and no
partition view more than 0.02 ps optimistic against flat timing. A first
release make of commit 4cc6a11 was stopped at the top's own checks, since
its top had been synthesized without unit names (runs/039_release.rst,
section 1).

The figures that the release runs compare were recorded on the project's
own build of commit 97b8618, whose layouts equal the release build's (run
038, runs/039_release.rst, section 2).

2.2 Changes
-----------

The changes of release 1.3 are given in the following table.

=====================================  ===============================================================
Change                                 Cause and effect
=====================================  ===============================================================
Park point in the base design          Finding F1, with its failing runs of run 029. The slot keeps a
                                       copy of its line's context, read over the commit's two stages,
                                       the context parks at its page-fault commit, and a refault flag
                                       keeps it parked over a resume's walk. 1,474 registers are added
                                       and 2 removed.
Fourteen scan chains at the top        With 9,099 flops, twelve chains would hold 759 flops each, over
                                       the flow's 700 (finding H1). The top's own chains are
                                       scan_in[13:0] and the partitions' move to scan_in[77:14]; 649
                                       or 650 flops a chain.
Cells named by their unit              The top's flat synthesis names each cell by the path of its
                                       unit, with the same netlist, so that the picture shows each
                                       unit in its own colour and the specification's unit table comes
                                       from the netlist itself.
Port delays read on extracted wires    The route and finish stages picked the port delays' reference
                                       register on an unwired tree, 3.4 ps off the final timing's,
                                       so the routed repair passed over port inputs under its margin
                                       (finding G5, run 037). The top's two stages read the
                                       constraints again after extraction.
Routed hold margin 6 ps, tree setup    The router read up to 4.7 ps more hold than the sign-off at scan
margin 30 ps at the top                hops, so the routed repair aims 6 ps. The tree stage keeps 30
                                       ps of setup, since an engine input had ended at +24 ps. Sign-off
                                       slack rose from +25.1 / +0.4 to +63.2 / +3.8 ps, with 336 um2
                                       less cell area (run 037).
SLVT share on the final DEF            make signoff reads the SLVT share on each level's final DEF
                                       (finding G4). Utilization keeps its sizing stage (finding H2).
Goals of the top                       Cell area at most 9,032.8 um2, 1.1's 8,000 plus the change's
                                       synthesized 925.3 and 107.5 for its registers as scan flops
                                       (finding G1). Power 102.1 mW and own power 14.5 mW as at 1.1.
ECO's files removed                    eco/'s patches, the hau_eco configuration, its frozen table,
                                       its limits file and its pending rows, and CI's ECO part
                                       (finding H4). The ECO stage's scripts stay for the next ECO
                                       and last ran for release 1.2 at commit 63f97e4.
=====================================  ===============================================================

The partition's RTL, settings and layout are release 1.1's: its final DEF
is byte for byte 1.1's. Its TX spread therefore stays that of 1.1 (finding
N2), and the fix noted there waits for a release that changes the
partition.

2.3 Results of release 1.3
--------------------------

The main figures of the release runs 039 and 040 are given in the
following table beside those of releases 1.1 and 1.2. runs/039_release.rst
gives the rest, and the README gives every target.

===============================  ==============  ==============  ==============  ==============  ====================
Figure                           hau_port 1.3    hau 1.1         hau_eco 1.2     hau 1.3         Limit or goal
===============================  ==============  ==============  ==============  ==============  ====================
Verdict, release bars            SIGNOFF PASS    SIGNOFF PASS    SIGNOFF FAIL    SIGNOFF PASS    SIGNOFF PASS
Setup slack, SS                  +74.2 ps        +48.5 ps        +28.6 ps        +63.2 ps        >= 0
Hold slack, FF                   +5.1 ps         +6.1 ps         +2.4 ps         +3.8 ps         >= 0
Flat setup SS / hold FF          top only        +44.1 / +6.0    +11.8 / +3.1    +56.9 / +7.1    >= 0
Cell area                        4,062.1 um2     7,890.1 um2     8,971.3 um2     8,601.1 um2     4,250 / 9,032.8 um2
Power, workload, TT              5.15 mW         99.42 mW        100.00 mW       99.45 mW        5.2 / 102.1 mW
The top's own power              top only        12.03 mW        12.61 mW        12.10 mW        14.5 mW
Hold repair, share of cells      1.2%            2.1%            2.0%            2.2%            5%
Flops behind a gate              82.9%           73.8%           76.3%           76.3%
IR drop, VDD / VSS               0.21 / 0.22%    1.60 / 1.64%    1.60 / 1.69%    1.60 / 1.57%    1.0% / 2.0%
clk_core insertion / skew, SS    218.9 / 11.4    433.3 / 58.9    451.4 / 74.7    445.6 / 51.2    595 / 100 ps
SLVT share, final DEF            3.3%            5.7%            5.6%            4.6%            35%
Cells at synthesis               15,806          37,608          44,443          43,027          32,000 / 80,000
Scan chains, longest             16, 612         76 in all, 636  76 in all, 759  78 in all, 650  700
Mutants, all / control           28/30, 18/20    27/30, 18/20    28/30, 18/20    28/30, 18/20    85% / 70%
===============================  ==============  ==============  ==============  ==============  ====================

The partition's figures are those of releases 1.1 and 1.2. The bench's
latency and throughput figures are 14, 10, 18.00 and 4.00 cycles, as at
1.1. The SLVT shares of 1.1 and 1.2 are those read on their final DEFs
(finding G4). The README gives the cause of every figure of the top that
is worse than release 1.1's.

2.4 Earlier releases and the lock
---------------------------------

Releases 1.0, 1.1 and 1.2 were signed off by their release runs, and each
stands on them. Each is still built from its own commit, as sections 3.1,
4.1 and 5.1 give. The testbench of every earlier release, and the limits
files of 1.1 and 1.2, no longer equal the lock (section 1.4), and a clone
of an earlier commit beside the lock fails the lock check, though its
release runs passed it (finding H3). A
rebuild of an earlier release is made from its commit away from the lock,
where the lock check does not apply, and its other checks judge it as its
release runs did.

The ECO stage's scripts (flow/stages/eco.tcl, eco_edit.tcl and
eco_repair.tcl, scripts/eco_patch.py and eco_except.py, and make
eco_layout and its neighbours) stay in the flow for the next ECO. They
last ran for release 1.2, at commit 63f97e4. eco/ holds no patch, and a
new ECO brings its patches, its design description designs/hau_eco.json
and its sign-off configuration signoff/hau_eco.toml with them.

2.5 Known limits of release 1.3
-------------------------------

The limits known at release 1.3 are given in the following table.

=====================================  =========================================================
Limit                                  Figure and description
=====================================  =========================================================
Hold slack of the top                  +3.8 ps at FF against release 1.1's +6.1 ps. The routed
                                       repair aims 6 ps in the router's timer, which reads the
                                       port inputs up to 2.9 ps above the sign-off after its
                                       second reading of the constraints (run 037).
Router's output holds                  At an output's hold check the router takes the reference
                                       register's late arrival less the CRPR credit, and the
                                       sign-off its early arrival, so the router's final timing
                                       reads output holds 40 ps lower than the sign-off, as at
                                       tx_start_3 (finding G5). Its repair pads such outputs.
The partition's flow                   The partition keeps release 1.1's layout. Its route and
                                       finish stages still pick the port delays' register on an
                                       unwired tree, and its routed margin is 3 ps. Its hold
                                       slack is +5.1 ps at the sign-off.
TX pin spread                          24.3 / 33.1 ps in a lane group / across a port, as at
                                       release 1.1, from the partition's hold padding of its TX
                                       outputs (run 028, finding N2).
SRAM clock pins                        Two of the 13 SRAM clock pins (tag 0's read and write
                                       clocks) arrive up to 0.9 ps before the earliest flop.
Bench time                             The top's 24 bench runs take about 70 s together, over
                                       the 40 s that the sign-off's bench check advises, which
                                       slows its gate-level and mutant checks.
Context copies                         The park-pending flag design of the plan was never
                                       synthesized; its figures are reasoned (specification,
                                       section 5.7).
Surviving mutants                      Mutants 7, 14, 96 and 98 of the top and 7, 23, 100 and
                                       108 of the partition survive, for the reasons of the
                                       coverage notes, sections 8 and 10.
Limits of releases 1.0 to 1.2          No SRAM clock gating, typical-only SRAM models, DRC on
                                       a sample of windows, LVS without device extraction, the
                                       partition views, the bench's pin-only checks of the park
                                       bound and the response pipeline model's cuts (sections
                                       3.4, 4.4 and 5.4) hold for release 1.3 as well.
=====================================  =========================================================

3 Release 1.2
=============

3.1 Release
-----------

Release 1.2 parks a context at its page-fault commit (specification,
section 5.7), which releases 1.0 and 1.1 did only when delivery took the
fault notice (finding F1 of doc/design_review.rst, section 4). The change
is a functional ECO on release 1.1's routed top. The partition and every
other part of the top are those of release 1.1. It is commit 63f97e4. It
was built from a fresh clone of that commit, with build/ a link to an
empty folder, by one ``make -k signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=8`` and then one ``make handoff HANDOFF_RUN="runs 035 and
036"``. Run 035 is the partition ``hau_port`` and run 036 the top after its
ECO ``hau_eco``. The record of both runs is runs/035_release.rst. Release
1.2 is rebuilt the same way from commit 63f97e4, away from the lock
(section 2.4).

The partition gave SIGNOFF PASS with the release bars and nothing open (28
checks passed). The ECO'd top gave SIGNOFF FAIL: 30 checks passed, the
lock and frozen checks and every locked limit included, and the goals
check failed on two of the ECO's own goals, which signoff/pending lists
with their figures and causes (section 3.4). The release bars allow
nothing open, so release 1.2's top is not signed off. One of the two, the
cell area, cannot be met by this RTL patch: the goal counts the new
registers as plain flops, and the ECO must use scan flops. Every own check
of the make passed on the ECO'd top, the recovery checks included. The
hand-off passed its own checks: 28 files with a manifest of the clean
commit 63f97e4, every stand-alone SDC within 0.001 ps of the source
constraints, and no partition view more than 3 ps optimistic against flat
timing.

The first release runs of 1.2 were made on commit 5271d9f (runs 032 and
033, runs/032_release.rst). Their top had three goals open, cells added
among them, and its ECO's repair had resized port 3's TX output buffers.
Run 034 (runs/034_eco_attempts.rst) kept the ECO's repair to the sign-off
limits and the port cells as release 1.1 left them, which the release of
commit 63f97e4 delivers. A release run of commit 5f422d6 (run 031,
runs/031_release_attempt.rst) failed with errors whose cause was lost with
its build machine, and run 030 (runs/030_eco_signoff.rst) was the first
sign-off of an ECO of 1.2.

3.2 How the ECO is made
-----------------------

The frozen design keeps its RTL, testbench and scripts, so that ``make``
builds release 1.1's routed top database from rtl/ at every later commit.
The change stands in eco/ as two patches, which make applies to a copy
under build/hau_eco/src: the RTL patch, and a testbench patch that only
adds runs and checks. ``make eco_layout`` then runs the ECO as a script
stage on the routed top:

* synthesize the patched copy as the top is synthesized;
* compare both netlists' endpoints, and copy into the database the fan-in
  cones of every changed register and macro input, with new names;
* sweep the gates that no longer drive anything;
* swap the new registers to scan flops and stitch them into the twelve
  existing chains of the top, with no new scan port;
* place the new cells in free sites with every start cell locked, anchored
  at their slot's clock gate;
* route every signal net again except the port cells' nets, which keep
  release 1.1's wires, and repair setup, hold and slew only on the new
  cells, their nets and the start paths under their margin, with every
  other start cell and the port cells held; the repair keeps to the
  sign-off limits, without the router's own cures for crosstalk;
* fill, extract and write the GDS with the flow's own final stages.

``make eco_except`` writes the frozen check's exceptions
(signoff/hau_eco_frozen.toml) from the ECO's change report and both DEFs.
The ECO's sign-off configuration signoff/hau_eco.toml includes the top's
limits unchanged, points its bench, coverage, mutants and equivalence at
the patched copy, and holds the ECO's own goals, set from the patch's
synthesized size before its first run. Run 029 gives the ECO's first
attempts and the testbench runs on both RTLs, run 030 the first sign-off of
an ECO, and run 034 the attempts that led to the ECO delivered.

3.3 Results of release 1.2
--------------------------

The main figures of the release runs 035 and 036 are given in the
following table beside those of release 1.1. runs/035_release.rst gives
the rest, with the figures of the first release run of 1.2 (run 033), and
the README gives every target. The partition's layout repeats release
1.1's.

===============================  ==============  ==============  ==============  ==============  ====================
Figure                           hau_port 1.1    hau_port 1.2    hau 1.1         hau_eco 1.2     Limit or goal
===============================  ==============  ==============  ==============  ==============  ====================
Verdict, release bars            SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF FAIL    SIGNOFF PASS
Setup slack, SS                  +74.2 ps        +74.2 ps        +48.5 ps        +28.6 ps        >= 0
Hold slack, FF                   +5.1 ps         +5.1 ps         +6.1 ps         +2.4 ps         >= 0
Flat setup SS / hold FF          top only        top only        +44.1 / +6.0    +11.8 / +3.1    >= 0
Cell area                        4,062.1 um2     4,062.1 um2     7,890.1 um2     8,971.3 um2     4,250 / 8,815.4 um2
Power, workload, TT              5.15 mW         5.15 mW         99.42 mW        100.00 mW       5.2 / 102.1 mW
The top's own power              top only        top only        12.03 mW        12.61 mW        14.5 mW
Hold repair, share of cells      1.2%            1.2%            2.1%            2.0%            5%
Flops behind a gate              82.9%           82.9%           73.8%           76.3%
IR drop, VDD / VSS               0.21 / 0.22%    0.21 / 0.22%    1.60 / 1.64%    1.60 / 1.69%    1.0% / 2.0%
clk_core skew, flat, SS          11.4 ps         11.4 ps         58.9 ps         74.7 ps         100 ps
Cells at synthesis               15,806          15,806          37,608          44,443          32,000 / 80,000
Mutants, all / control           28/30, 18/20    28/30, 18/20    27/30, 18/20    28/30, 18/20    85% / 70%
Cells added / removed / resized                                                  7,347 / 326 /   8,800 / 500 / 400
                                                                                 348
Nets rerouted                                                                    45,386          14,000
Frozen check                                                                     PASS
===============================  ==============  ==============  ==============  ==============  ====================

The README gives the cause of every figure of the top that is worse than
release 1.1's. The bench's latency and throughput figures (14, 10, 18.00
and 4.00 cycles) are those of release 1.1.

3.4 Known limits of release 1.2
-------------------------------

The limits known at release 1.2 are given in the following table.

=====================================  =========================================================
Limit                                  Figure and description
=====================================  =========================================================
Nets rerouted                          45,386 nets against the goal of 14,000. The route of
                                       the touched nets alone did not close in four attempts
                                       of run 029 and two of run 034, also with rounds that
                                       routed again every net near a violation; rerouting only
                                       the nets of the new cells' region would already take
                                       over 31,000 start nets. Every signal net but the port
                                       cells' is routed again. Listed in signoff/pending.
Cell area                              8,971.3 um2 against 8,815.4. The goal adds the patch's
                                       synthesized area with its 1,474 registers as plain
                                       flops; the ECO must use scan flops (E4), 107.5 um2 more,
                                       and the copied cells alone add 1,041.0 um2 over release
                                       1.1's 7,890.1. No route or repair of this patch meets
                                       it. Listed in signoff/pending.
clk_core insertion and skew            451.4 and 74.7 ps against 433.3 and 58.9 at release
                                       1.1. The new registers hang on existing leaves of the
                                       clock tree, which the frozen check keeps and which is
                                       not built again, so the loaded leaves arrive later.
                                       Both stay within their limits.
Slack                                  Setup and hold slack are lower than release 1.1's
                                       (section 2.3). The flat worst setup path ends at a start
                                       register of delivery's pick, whose wires the reroute
                                       changed and which the repair, holding the start cells
                                       off its margin's paths, left at +11.8 ps.
TX pin spread                          24.3 / 33.1 ps in a lane group / across a port, as in
                                       release 1.1, with every port's lane groups as at 1.1.
                                       The cause is the partition's hold padding of its TX
                                       outputs (run 028), and the fix goes with the first
                                       release that rebuilds the partition.
SLVT share by stage                    make slvt reads the placement DEF unless CHECK_DEF is
                                       set, and each partition's placement DEF: release 1.1's
                                       5.0% and the partition's 4.3% are at placement, and
                                       1.2's 6.2% on the ECO'd top's final DEF. On final DEFs
                                       throughout the partition reads 3.3%, release 1.1's top
                                       5.7% and the ECO'd top 5.6% (README, note 4).
Router's hold at tx_start_3            The router's final timing reads -3.91 ps at tx_start_3
                                       in shift mode at FF (-2.34 ps at release 1.1), an output
                                       hold against a reference register that the sign-off
                                       command and the open timer read otherwise
                                       (doc/integration.rst, section 9.2).
Testbench at the pins                  The park bound is checked at the block's pins only. The
                                       back-off case rests on the RTL's 32-cycle back-off,
                                       which the specification does not give; the bench cannot
                                       tell whether a park or a resume wins in M4's cycle; and
                                       lines queued at the fault are not checked at the pins
                                       (run 029, section 2).
Response pipeline model                The model leaves out what doc/protocol_models.rst,
                                       section 4.4, lists.
Surviving mutants                      Mutants 7, 14, 96 and 98 of the patched copy survive in
                                       run 036, as at release 1.1; mutant 16 was proved
                                       equivalent there (coverage notes, section 9).
Limits of releases 1.0 and 1.1         The SRAM clock gating, the SRAM clock pins' band, the
                                       SRAM models, the physical checks, the hand-off SDC
                                       against the router's timer, the partition views and
                                       the equivalence in shift mode (sections 4.4 and 5.4)
                                       hold for release 1.2 as well.
=====================================  =========================================================

4 Release 1.1
=============

4.1 Release
-----------

Release 1.1 recovers area and power in the outlines of release 1.0, with
every requirement of 1.0 kept. It is commit c2fc55d. It was built from a
fresh clone of that commit, with build/ a link to an empty folder, by one
``make -k signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` and then one
``make handoff HANDOFF_RUN="runs 026 and 027"``. Run 026 is the partition
``hau_port`` and run 027 the top ``hau``. The record of both runs is
runs/026_release.rst. Release 1.1 is rebuilt the same way from commit
c2fc55d, away from the lock (section 2.4). The commits of release 1.2
still built 1.1's databases from rtl/, since the ECO started from them.
From release 1.3 rtl/ holds the park point change, and 1.1's databases are
built only from 1.1's own commit.

Both levels gave SIGNOFF PASS with the release bars and nothing open, the
goals of 1.1 included (28 checks passed at the partition, 30 at the top),
and every own check of the make passed. signoff/pending is empty. The
hand-off passed its own checks: 28 files with a manifest of the clean
commit c2fc55d, every stand-alone SDC within 0.001 ps of the source
constraints, and no partition view more than 3 ps optimistic against flat
timing.

A first release build of commit 119de4f (runs 022 and 023,
runs/022_release.rst) signed off the partition but not the top. Its hold
repair took 9.3% of the top's cells against 5%, and its record check failed
on a power figure read before a whole partition run existed. Run 024 traced
the hold padding to the router's own repair, and the change in the last
row of the table below was built and judged by the candidate run 025
before this release.

4.2 Changes
-----------

Each change was made at a cause that one of the four reports of run 018, or
the hold report of run 023, showed, and each commit names its report. The
changes are given in the following table.

=====================================  ===============================================================
Change                                 Cause and effect
=====================================  ===============================================================
Hold margins from measured errors      The flow aimed 15 ps of hold on placement estimates and padded
                                       nearly every scan hop. The tree and global-route stages now aim
                                       7 ps and the routed repair 3 ps, derived by make hold_estimate
                                       (run 019, doc/floorplan.rst, section 10).
Scan chains walked by clock leaf       Every hop that missed hold joined flops of two clock leaves.
                                       Each chain is stitched again on the built tree, leaf by leaf,
                                       and the final netlists are shifted in make scan_sim.
Partition input budget of 20 ps        The partition padded its top-facing inputs against 0 ps, while
                                       the top's data arrive no earlier than 38.8 ps. make
                                       boundary_arrival holds the top to the new budget.
Test clock balance and feed            The balance stops at the launch margin, and the test clock
                                       runs to the clock mux and each partition on chains of BUFx12 of
                                       its own.
Global-route setup margin of -2 ps     The global route estimate read every endpoint under the margin
                                       12 to 168 ps below its routed slack.
Clock gates in every top unit          The top gated 29.4% of its flops. Every group of 8 or more bits
                                       that holds under an enable is gated, or listed with its reason
                                       in flow/hau/ungated.txt. The top gates 73.8% and the partition
                                       82.9% (1.0: 79.5%).
Hold repair to the margin alone        The router also padded ends that met its margin, and at the top
                                       the global-route estimate read capture clocks 16 to 33 ps late.
                                       The repair now leaves ends that meet the margin alone, may use
                                       the delay cells HB1xp67 to HB4xp67, and at the top takes only
                                       scan hops on the global routes. The partitions' scan inputs are
                                       repaired to 29 ps of view slack to keep their 20 ps budget (run
                                       024).
=====================================  ===============================================================

Two candidates were built and taken out again: clock gates on the SRAMs'
clock pins (the SRAM clock branches could not keep the gated pins in the
flops' band) and gates on the TX FIFO's pointers (gate-level simulation saw
tx_fwd_clk rise at time zero). Runs 020 and 024 give every run that decided
a change, the rejected ones too.

4.3 Results
-----------

The main figures of the release runs are given in the following table
beside those of release 1.0. runs/026_release.rst gives the rest, and the
README gives every target.

===============================  ==============  ==============  ==============  ==============  ====================
Figure                           hau_port 1.0    hau_port 1.1    hau 1.0         hau 1.1         Limit or goal
===============================  ==============  ==============  ==============  ==============  ====================
Verdict, release bars            SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
Setup slack, SS                  +95.3 ps        +74.2 ps        +51.5 ps        +48.5 ps        >= 0
Hold slack, FF                   +11.6 ps        +5.1 ps         +13.7 ps        +6.1 ps         >= 0
Flat setup SS / hold FF          top only        top only        +62.5 / +12.9   +44.1 / +6.0    >= 0
Cell area                        4,461.4 um2     4,062.1 um2     8,394.8 um2     7,890.1 um2     4,250 / 8,000 um2
Power, workload, TT              5.59 mW         5.15 mW         105.5 mW        99.42 mW        5.2 / 102.1 mW
The top's own power              top only        top only        16.34 mW        12.03 mW        14.5 mW
Hold repair, share of cells      20.4%           1.2%            10.0%           2.1%            5%
Flops behind a gate              79.5%           82.9%           29.4%           73.8%
IR drop, VDD / VSS               0.21 / 0.21%    0.21 / 0.22%    1.63 / 1.59%    1.60 / 1.64%    1.0% / 2.0%
clk_core skew, flat, SS          29.7 ps         11.4 ps         52.6 ps         58.9 ps         100 ps
Cells at synthesis               16,143          15,806          38,892          37,608          32,000 / 80,000
Mutants, all / control           28/30, 18/20    28/30, 18/20    27/30, 17/20    27/30, 18/20    85% / 70%
===============================  ==============  ==============  ==============  ==============  ====================

The SRAMs take 66.8 mW of the top's power at both releases, of which 28.0 mW
is the figure that the limits add for IR analysis; the SRAM figures are
estimates on typical-only models.

4.4 Known limits
----------------

The limits known at release 1.1 are given in the following table.

=====================================  =========================================================
Limit                                  Figure and description
=====================================  =========================================================
SRAM clock gating                      Not done: the SRAM clock branches could not keep gated
                                       SRAM pins in the flops' band (run 020). The SRAMs' 38.8
                                       mW of Liberty power is unchanged.
SRAM clock pins and the flops' band    Nine of the thirteen SRAM clock pins arrive up to 21.5
                                       ps before the earliest of the top's flops at SS (at the
                                       first 1.1 build all lay inside). Setup and hold pass at
                                       every SRAM pin, and no limit names the band.
Setup repair at the top                The global-route setup repair resized about 4,000 cells
                                       for five ends that its estimate read far below their
                                       routed slack. It gave +48.5 ps of setup and cost about
                                       270 um2 against the first 1.1 build.
Utilization of the top                 51.0% against 52% +-1 point, just above the floor
                                       (doc/floorplan.rst, section 9).
Surviving mutants                      Four of the partition and five of the top survive, for the
                                       reasons of the coverage notes, sections 6 to 8. Mutant 14
                                       of the top is new with the gated allocator.
Limits of release 1.0                  The SRAM models, the physical checks, the hand-off SDC
                                       against the router's timer, the partition views, the
                                       equivalence in shift mode and the ECO room of section 5.4
                                       hold for release 1.1 as well.
=====================================  =========================================================

5 Release 1.0
=============

5.1 Release
-----------

Release 1.0 is commit f0c7fde. It was built from a fresh clone of that
commit, with build/ a link to an empty folder, by one
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10`` and then one
``make handoff HANDOFF_RUN="runs 016 and 017"``. Run 016 is the partition
``hau_port`` and run 017 the top ``hau``. The record of both runs is
runs/016_release.rst.

Both levels gave SIGNOFF PASS with the sign-off command's release bars,
with nothing open, and every own check of the make passed.
signoff/pending is empty. The hand-off passed its own checks: every
stand-alone SDC matched the source constraints within 0.01 ps, and no
partition view read more than 5 ps more slack than flat timing. The commits
after f0c7fde add the testbench scenario write_replay_after_tx_reset, which
catches mutant 95 of the top, and documents. No RTL, constraint or layout
script has changed since the release commit. The sign-off command's bench
and mutant checks were run alone on the new scenario (coverage notes,
section 7), and CI runs them at both levels. Release 1.0 is rebuilt from
commit 13662ec, whose RTL, constraints, flow and limits equal those of
f0c7fde, away from the lock (section 2.4). The testbench of f0c7fde lacks
the added scenario and no longer passes the sign-off command's lock check.

5.2 Contents
------------

The release holds the following, all in the repository at the release
commit. The records of the release runs, their console excerpts, the
README at 1.0 and this document were committed after it.

* The RTL of both levels (rtl/), frozen at commit 43a9676 with the two
  changes that the README lists, and the testbench (tb/) with its scenarios
  and assertions.
* The constraints of both levels for the func and shift modes
  (constraints/), the floorplan, power grid, scan and layout scripts
  (flow/), and the make targets that build every result from them.
* The configuration and locked limits of the sign-off command (signoff/).
* The synthesis script, the make include that names the tools, and the
  tools' versions and steps (tools/).
* The project's own checks and report generators (scripts/), with the
  failing cases each is seen to reject (tests/cases).
* The specification, the interface, the floorplan notes, the review
  findings, the coverage notes and the integration notes (doc/), and the
  record of every layout run that decided something (runs/).

The hand-off is not committed. ``make handoff`` writes it into
build/handoff from the layouts of ``make signoff``: for each level the GDS
(the top with the partitions merged), the LEF, the Liberty views at SS and
FF, the routed netlist with its scan chains, the SPEF, the stand-alone SDC
of each mode and corner, the flow's final timing and the SDC's comparison,
and for the top the views' accuracy, the lane-group table and the latency
table, with a manifest that gives each file's level, size and SHA-256, the
runs and the commit. doc/integration.rst, section 2, lists the files.

5.3 Results
-----------

The main figures of the release runs are given in the following table.
runs/016_release.rst gives the rest, and the README gives every target.

=============================  ==================  ==================  ======================
Figure                         hau_port, run 016   hau, run 017        Limit
=============================  ==================  ==================  ======================
Verdict, release bars          SIGNOFF PASS        SIGNOFF PASS
Setup slack, SS                +95.3 ps            +51.5 ps            >= 0
Hold slack, FF                 +11.6 ps            +13.7 ps            >= 0
Flat setup SS / hold FF        +62.5 / +12.9 ps    >= 0
IR drop, VDD / VSS             0.21 / 0.21%        1.63 / 1.59%        1.0% / 2.0%
Power, workload, TT            5.59 mW             105.5 mW
Die area                       7,022.7 um2         91,889 um2          6,900-7,250 /
                                                                       88,000-92,000 um2
Cells at synthesis             16,143              38,892 own          32,000 / 80,000
Line / branch coverage         99.4 / 99.5%        99.5 / 99.2%        >= 90%
Mutants, all / control         28/30, 18/20        27/30, 17/20        85% / 70%
=============================  ==================  ==================  ======================

The layouts of the release runs repeat runs 014 and 015 exactly, and the
sign-off command's record check found every recorded figure within its
tolerance.

5.4 Known limits
----------------

The limits known at release are given in the following table. None of
them is a failed check of the sign-off command.

=====================================  =========================================================
Limit                                  Figure and description
=====================================  =========================================================
SRAM models                            The SRAMs have typical-only timing views, read at SS and
                                       FF with a 10% derate each way, and no layout. SRAM
                                       timing, the SRAMs' 66.8 mW of the top's 105.5 mW and the
                                       IR drop are estimates (integration notes, section 8.1).
Physical checks                        DRC ran on 190 of the top's 946 windows and 36 of the
                                       partition's 80. LVS traced metal and vias to the pins
                                       with no device extraction, since the kit has no LVS deck.
                                       The SRAMs are taken by their LEF pins.
Hand-off SDC and the router's timer    The stand-alone SDC reproduces the open timer's reading
                                       of the source constraints within 0.01 ps at every
                                       endpoint, but not the router's own timer. That timer
                                       reads an output delay from a reference register
                                       otherwise at hold, and gives the top's worst hold in
                                       shift mode at FF as +6.7 ps at tx_start_3, where the
                                       hand-off SDC reads +40.4 ps (its worst is +14.7 ps). It
                                       also reads 4.6 ps less setup slack on the partition's
                                       outputs (integration notes, section 9.2). Every figure
                                       is positive in both timers.
Partition views                        The Liberty views leave out exceptions with -through or
                                       -to. Shift-mode D pins of scan flops, which take SI,
                                       are not judged in the views' accuracy (integration
                                       notes, section 9.3).
Surviving mutants                      Mutants 7, 23, 100 and 107 of the partition and 7, 14,
                                       15, 93 and 94 of the top survive, for the reasons of the
                                       coverage notes, sections 6 and 7. Mutant 95 of the top,
                                       a survivor of run 017, is caught by the scenario added
                                       after the release.
Equivalence in shift mode              The sign-off equivalence and gate-level checks hold
                                       scan_en and test_mode at 0. Shift mode rests on the scan
                                       shift simulation of make signoff.
ECO room in the partition strip        The strip holds the ports' own cells and their hold
                                       padding. A change on the south nets that needs more cells
                                       needs a new floorplan (integration notes, section 8.2).
=====================================  =========================================================
