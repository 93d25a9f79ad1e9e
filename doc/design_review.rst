.. ----------------------------------------------------------------------------
.. design_review.rst  Ankobra-HAU design review findings and their cover
.. ----------------------------------------------------------------------------

==========================
Ankobra-HAU design review
==========================

1 Findings
==========

The plan of Ankobra-HAU was reviewed before design work by working concrete
cases through it step by step. Findings R1 to R11 come from the first review
and C1 to C6 from a second one. Every finding held for the plan, and each was
fixed there and in the Ankobra-HAU specification. A change of the
architecture is reviewed the same way before it is built.

A finding that breaks function makes the block lose, repeat, reorder, corrupt
or hang a line. One that blocks a target makes a locked limit unreachable as planned,
and a risk is a likely miss or an unstated rule. Testbench scenarios carry the
finding's name and sit in the testbench's runs. A section named in the fix
column is one of the Ankobra-HAU specification unless another document is
named. The findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 10 32 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R1
     - A context holds one done line when a new line is appended behind it.
       The delivery read of the link table overtakes the queued append, so
       the new line is never delivered and its slot leaks.
     - Breaks function
     - Head and tail change at allocation, and every delivery or walker read
       takes the newest next slot from the queued appends and the write in
       progress (sections 5.2 and 8).
     - model/response_pipeline.m, testbench scenario R1
   * - R2
     - One context fills all 256 slots and its first line faults. The resume,
       sent as a command, waits behind a read that needs a slot, and the
       block deadlocks.
     - Breaks function
     - Resumes have their own channel, which never waits for free slots
       (section 5.4).
     - model/line_protocol.m, testbench scenario R2
   * - R3
     - A resume requeues lines that are still queued, sent or waiting for
       retry. They go out twice, and a late answer lands in a reused slot.
     - Breaks function
     - Each line has one owner, kept as its slot state. The walk requeues only
       held and faulted lines, and an answer is accepted only for a slot sent
       on that port (sections 5.1, 5.3 and 5.4).
     - model/line_protocol.m, testbench scenario R3
   * - R4
     - With the TX CRC after the FIFO, a core reset alone in mid-packet lets
       the TX side join two packets under a good CRC, and the host takes
       corrupt data.
     - Breaks function
     - The CRC is made in clk_core before the TX FIFO, a reset of either side
       of a FIFO resets both, and the port restarts at a packet boundary by
       replay (sections 2.2 and 7.4).
     - Testbench scenario R4
   * - R5
     - Acks and retry credits ride only in trailers. On an otherwise idle
       port a retried line never gets its credit.
     - Breaks function
     - Either side sends a link packet when an ack, NAK or credit change has
       waited too long for another packet (section 7.7).
     - model/line_protocol.m, testbench scenario R5
   * - R6
     - Two writes of one context are pulled in reverse order on two ports,
       and the engine gives each pull the other's data.
     - Breaks function
     - The engine's command identifier is returned with every pull request
       and return transfer (section 3.1).
     - Testbench scenario R6
   * - R7
     - eng_cmd_ready is computed from eng_cmd_lines in the same cycle, which
       leaves 63 ps at SS for the compare and its buffers.
     - Blocks a target
     - A one-entry command register, with ready driven from a flop
       (section 5.2).
     - Placed and signed-off north-edge timing at SS, testbench scenario R7
   * - R8
     - Read against the pin edge, the north and west budgets fail with a
       470 to 570 ps clock tree, since an output arrives near 700 ps against
       513 ps.
     - Blocks a target
     - The budgets count from the mean clk_core arrival at the block's
       registers, and every port register sits within 30 ps of it (Ankobra-HAU
       integration notes, section 4).
     - Placed and signed-off north-edge timing at SS
   * - R9
     - The planned clk_core insertion exceeds 595 ps once the late derate is
       applied, and a clock mux in each partition adds more.
     - Risk
     - No clk_core mux inside the partitions, clock gates sized by fanout,
       and insertion measured with the derate.
     - Clock-tree insertion and skew script at SS after the clock trees (not
       yet run)
   * - R10
     - A 380 by 190 um outline cannot reach 52% utilization with a realistic
       top, since partitions and SRAMs already fill half of it.
     - Risk
     - The core is derived at the first synthesis from the measured areas at
       52% and 2:1.
     - CI floorplan check of utilization on the placed top
   * - R11
     - Two writes to one address on one context are sent. The first is
       answered retry and lands at the host after the second.
     - Risk
     - The order at the host between outstanding lines to one address is
       stated as free, and an engine that needs it waits for the first
       completion (Ankobra-HAU interface, section 6).
     - Testbench scenario R11
   * - C1
     - A credit grant travels in a link packet that is corrupted or cut by an
       RX reset. It is never sent again, so a retried line waits forever and
       request credits drain one per error.
     - Breaks function
     - Every link field carries cumulative credit counts, and the host repeats
       its field while its counts are unseen (sections 7.6
       and 7.7).
     - model/line_protocol.m, testbench scenario C1
   * - C2
     - A core reset alone restarts the block's sequence numbers while the
       host keeps its old ones. The port hangs, or an old response completes
       a new line in a reused slot.
     - Breaks function
     - An init exchange restarts both sequence numbers and credit counts,
       and the host drops its old responses first (section
       7.9).
     - Testbench scenario C2
   * - C3
     - A line of a resumed context is delivered and freed while the walk
       waits, and its slot is reused by another context. The walk follows it
       into the wrong chain and never requeues the faulted line.
     - Breaks function
     - No line of a context is delivered or freed during its walk
       (section 5.4).
     - model/response_pipeline.m, testbench scenario C3
   * - C4
     - A replay pull for a write waits while the write completes and its
       slot is freed. The pull then reaches an engine that holds no data for
       it.
     - Breaks function
     - A port holds a commit while a pull for that slot is presented or
       outstanding, and drops unpresented pulls once the replay entry is
       acknowledged (section 6.2).
     - Testbench scenario C4
   * - C5
     - A retried line becomes held before its retry credit comes. After the
       resume it is sent as an ordinary request, and the credit later granted
       for it is left over.
     - Breaks function
     - A retry-pending bit is kept through the held state, and after the
       resume the line waits for a retry credit (sections 5.1,
       5.3 and 5.4).
     - model/line_protocol.m, testbench scenario C5
   * - C6
     - A resume arrives while a younger line of the context is still queued.
       The context is unparked at once, so the younger line goes out before
       the faulted and held lines.
     - Breaks function
     - The context stays parked until its queues are drained, and lines
       allocated while it is parked or walked are held for the walk
       (sections 5.2 and 5.4).
     - model/line_protocol.m, testbench scenario C6

2 Findings of the closure
=========================

The frozen design was closed against a failing testbench run, the code
coverage report and the layout's clock and lane-group reports. Each finding
held, and each was fixed at its cause. They are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 10 32 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - F1
     - A read return stops, and delivery takes a write completion of the
       same context into its second line register. A page fault on that
       context is then committed. The completion leaves ahead of the fault
       notice, which section 5.3 orders first.
     - Breaks function
     - From the cycle in which a fault is taken until its notice is taken,
       a line that has not started does not start. The notice goes ahead of
       it, and the line reads its banks again (section 5.5). A read whose
       beats have started finishes first.
     - Testbench scenario fault_notice_behind_a_taken_write in run
       notice_order, which failed on the frozen RTL and passes in the
       sign-off bench of run 015; assertion in the delivery unit, checked
       by ``make bench_assert``
   * - F2
     - The link table's append queue has two entries, a bypass comparison
       and a multiplexer for the second. Delivery never reads the chain in
       two cycles in a row, and an allocation that meets a queued append
       holds off the next, so the second entry is never written and its
       logic never acts.
     - Risk
     - The queue has one entry (section 8). An assertion in the chain unit
       fails if an append meets a full queue that is not written in that
       cycle.
     - Coverage report; ``make bench_assert``; response pipeline Murphi
       model with a one-entry queue and its overrun check
   * - F3
     - The SRAM clock pins of the top arrive 30 to 80 ps after its flops,
       because each SRAM hangs on one BUFx4 fed from a distant leaf. The
       flat clk_core skew is 91.4 ps of the 100 ps limit.
     - Risk
     - Each SRAM clock pin gets its own buffer beside it, sized and fed
       from a tree level chosen so that its arrival lies in the flops'
       band (flow/hau/clock_tree.tcl). The clock report lists each SRAM
       pin's arrival.
     - ``make clock_report`` at the top; runs 012, 013 and 015 (skew
       52.6 ps, every SRAM pin inside the band)
   * - F4
     - The partitions sit flush with the south core edge, so the top's
       port buffers on the RX and TX nets stand about 80 um from their
       pins. TX spread at the top is 19.7 ps in a lane group and 34.2 ps
       over a port, against 5.2 and 10.4 ps in the partition.
     - Risk
     - The sign-off electrical check counts a partition pin as logic, so
       each south data and control port keeps a buffer. The partitions
       stand on a strip of rows along the south edge, and each buffer is
       placed beside its pin. The link clock inputs stay plain wires.
     - Sign-off electrical check; ``make clock_report`` lane-group
       table; runs 013 and 015 (TX spread 5.7 and 14.7 ps)

3 Findings of release 1.1
=========================

Release 1.1 recovers area and power in the outlines of release 1.0. Its plan
was reviewed before work began (P1 to P5). The review of release 1.0 found
three faults in its documents and checks (D1 to D3), and the four reports of
run 018 named the causes that the recovery works on (A1 to A6). They are
given in the following table, with the runs that cover them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 10 32 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - P1
     - Clock gating removes hold multiplexers from the top's synthesized
       cells, which its utilization counts. At 1.0 the top stands at 51.2%
       against a floor of 51%.
     - Blocks a check
     - Where a level leaves its tolerance, its outline is redrawn inside
       its die area goal, never filled. With the gated RTL the top counts
       5,259.3 um2 of its own cells and stands at 51.0%, inside the
       tolerance, so the outline was kept.
     - ``make utilization`` and ``make check_floorplan`` at both levels in
       make signoff; run 020 c3
   * - P2
     - Release 1.0 no longer signs off from f0c7fde, whose testbench lacks
       the scenario write_replay_after_tx_reset.
     - Blocks a rebuild
     - Release 1.0 is rebuilt from 13662ec, whose RTL, constraints, flow
       and limits equal those of f0c7fde (README; doc/release.rst).
     - Clean-checkout make signoff of 13662ec with the release bars
   * - P3
     - A floor of 75% of flops behind a gate is out of reach when each
       per-slot field of 1 to 3 bits is judged alone.
     - Target misstated
     - The clock gating report counts the registers that one enable loads
       as one group, per-slot state included, and sets no floor. Every
       ungated group of 8 or more bits is gated or listed with a reason
       (flow/hau/ungated.txt).
     - ``make clock_gating`` at both levels, runs 018 and 020
   * - P4
     - A hold margin derived against the final database measures
       endpoints that the routed repair has already padded.
     - Blocks hold closure
     - The margins come from the tree's netlist routed with no repair,
       over the endpoints that end under 8 ps, with port inputs apart from
       scan hops (doc/floorplan.rst, section 10).
     - ``make hold_estimate``, run 019; hold check of release runs 026 and 027
   * - P5
     - The top's power is mostly partitions and SRAMs, so a goal on its
       total counts any partition shortfall four times.
     - Target misstated
     - The top's own power is bounded (14.5 mW by ``make power_groups``),
       and the top's power goal is the sum of its parts.
     - ``make power_groups`` at both levels in make signoff
   * - D1
     - The README's ``git checkout v1.0`` fails, as the repository holds
       no such tag.
     - Risk
     - The README and the release notes name the commits: runs 016 and 017
       ran on f0c7fde, and 1.0 is rebuilt from 13662ec.
     - README, section Rebuild and hand-off
   * - D2
     - ``make check_floorplan DESIGN=hau`` applies the partition's placed
       definition of utilization to the top and fails.
     - Blocks a check
     - Each level is judged by its own definition, and make signoff runs
       the check at both levels. A synthesized-basis case fails in
       check_floorplan_bad.
     - ``make check_floorplan`` at both levels; check_floorplan_bad in CI
   * - D3
     - The integration notes say that clock gating is used throughout,
       where the top gated 29% of its flops.
     - Risk
     - The notes give the measured share at each level (section 6.1).
     - ``make clock_gating``
   * - A1
     - Hold repair padded 3,902 of the partition's scan hops and 1,576 of
       the top's, nearly all of which meet hold on their own wire, because
       the flow aimed 15 ps on placement estimates.
     - Area and power
     - Margins of 7 ps on the tree and global routes and 3 ps on the routed
       design, from the measured estimate errors. Each chain is walked
       again by clock leaf on the built tree, since every hop that missed
       joined two leaves.
     - Runs 019 and 020; hold check of release runs 026 and 027
   * - A2
     - The partition padded its top-facing inputs against a 0 ps minimum
       input budget, although the top's data arrive no earlier than
       38.8 ps.
     - Area
     - The partition counts on 20 ps, and ``make boundary_arrival`` holds
       the top to it.
     - ``make boundary_arrival`` in make signoff
   * - A3
     - The top padded RX data into the partitions by up to 40 ps in shift
       mode, which the test clock balance allowed for.
     - Area
     - The balance stops at the launch margin, and the test clock feed is
       buffered by chains of its own. The window of launch and capture at
       FF stays closed by the derate on the delay cells, so the padding
       remains and is counted.
     - Run 020 c3 (balances of 15, 11, 8 and 4 cells)
   * - A4
     - Setup repair on the top's global routes resized thousands of cells
       for paths that met once routed.
     - Area
     - The global-route repair starts at -2 ps, 12 ps under the margin,
       the least error measured there.
     - Run 019d
   * - A5
     - The top gated 29% of its flops, with none in the line tracker,
       issue, chain, registers and allocator.
     - Power
     - Every register group of 8 or more bits that holds under an enable is
       gated, or listed with its reason.
     - ``make clock_gating``; sign-off bench, coverage and mutants
   * - A6
     - The SRAMs' clock pins take 38.8 mW of Liberty power on ungated
       leaves (estimate on typical-only models).
     - Power
     - Gates per SRAM were built and taken out again: the SRAM clock
       branches could not keep the gated pins in the flops' band. Left for
       a tree of SRAM branches of their own.
     - Run 020 c1
   * - A7
     - With the margins of A1, the top still spent 9.3% of its cells on
       hold buffers. The router also padded ends that met its margin, and
       the global-route estimate read the top's capture clocks 16 to 33 ps
       late, so that ends which met hold once routed were padded there.
     - Area and power
     - Hold repair leaves ends that meet the margin alone, may use the
       kit's delay cells, and at the top takes only scan hops on the
       global routes. The partitions' scan inputs are repaired to 29 ps of
       view slack, so that the top keeps their 20 ps budget.
     - Run 024; ``make hold_causes`` and ``make boundary_arrival`` in
       the release runs 026 and 027

4 Findings of release 1.2
=========================

Release 1.2 corrects the park point at the top by a functional ECO on
release 1.1's routed top. A reading of release 1.1's RTL against its
specification found the fault F1, and the review of the ECO's plan found
E1 to E5. The review of release 1.1's documents and hand-off found N1 and
N2. They are given in the following table, with the runs that cover them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 10 32 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - F1
     - Context 0 has lines A and B done. Delivery takes A, the engine
       drops eng_rdr_ready after its first beat, and B fills delivery's
       second line. Line F of context 1 is answered page fault. The notice
       cannot be taken, so HAU_PARKED bit 1 stays 0, FAULTS does not count
       it, and a new read of context 1 is sent unheld for as long as ready
       stays low.
     - Function
     - The context parks at the edge that makes its line faulted, from a
       copy of the context in each slot (specification, section 5.7), and
       FAULTS counts there. The bounds are given once, in the interface
       notes, section 2.3.
     - ``+test=park_ready_low``, which fails on release 1.1's RTL and
       passes on the patched copy (run 029); the ECO's sign-off
   * - E1
     - Context 3's line A faults and its resume is accepted at r. Line B
       is answered page fault at about r+13, in the walk's check pass. A
       refault only at a notice in the requeue pass would unpark the
       context at the walk's end, and its next line would be sent unheld.
     - Function
     - A refault flag per context, set by every park and cleared by an
       accepted resume, keeps the context parked at the walk's end. A park
       in the walk's last cycle wins.
     - ``+test=refault`` in the settle, check pass, back-off and behind
       another context's walk, and across a resume in M4's cycle (run
       029); the response pipeline model
   * - E2
     - Ten faults on contexts 1 to 10 come two a cycle. A park that reads
       the tag table through delivery's shared port would park context 10
       after its notice, and a resume could find it unparked and be lost.
     - Function
     - The chosen design reads the context from flops over the commit's
       two stages, so every park precedes its notice by construction and
       no arbiter is added.
     - ``+test=fault_burst`` (run 029); the latency runs
   * - E3
     - The ECO removes dead gates and registers, and repair resizes
       drivers, which the frozen placement check counts as changes of
       start cells.
     - Sign-off
     - Every removed or moved start cell and every new or removed clock
       sink is named in the frozen check's exceptions, written by ``make
       eco_except`` from the ECO's change report and both DEFs. A resized
       cell keeps its place, and the goal on resized cells counts it. The
       repair holds every start cell away from the new cells and from the
       paths under their margin, and every net between held cells.
     - The ECO's frozen check and its goals on cells added, removed and
       resized (run 029)
   * - E4
     - Synthesis gives the new registers as plain flops, and a copy
       without a scan swap would leave the top short of full scan.
     - Target
     - The ECO swaps its new registers with the flow's plain-register
       guard and stitches them into the twelve existing chains, evenly,
       with no new scan port.
     - ``make scan_sim`` on the ECO's netlist
   * - E5
     - The lock compares tb/ only, and a clean checkout has no patched
       copy for the ECO's design and bench checks.
     - Risk
     - eco/ keeps the RTL patch and the testbench patch apart. The
       testbench patch only adds runs and checks, and was written from the
       specification's text apart from the RTL patch. make builds the
       patched copy before the ECO's checks, in CI too.
     - CI's part ci_function_hau_eco on a clean checkout
   * - N1
     - The integration notes gave release 1.0's runs (016 and 017) beside
       release 1.1's hand-off, with a TX spread in a lane group of 5.7 ps
       against the 24.3 ps of 1.1.
     - Risk
     - The notes give the figures of the release that they accompany,
       from its hand-off reports, naming the runs.
     - Run 028
   * - N2
     - The top's TX spread rose at 1.1 from 5.7 / 14.7 ps to 24.3 / 33.1 ps
       in a lane group / across a port, with no cause written.
     - Risk
     - The partition's hold repair padded its TX outputs with delay cells
       of three sizes. No top cell or detour lies on a TX net, so the top's
       ECO cannot remove it, and the fix goes with the first release that
       rebuilds the partition. Release 1.2 keeps 1.1's partition and its
       worst spread (24.3 / 33.1 ps). The ECO keeps the top's port cells
       and their wires, so every port's lane groups are 1.1's; in the
       first release run of 1.2 (run 033) its hold repair had resized 15
       of port 3's top output buffers.
     - Run 028; the lane table of release 1.2's hand-off (runs 035 and
       036)

5 Findings of release 1.3
=========================

Release 1.3 takes the park point change of release 1.2 into the base
design and builds both levels again from synthesis (specification, section
5.7). A reading of release 1.2 as landed found G1 to G5, and the review of
the plan of release 1.3 found H1 to H4. They are given in the following
table, with the runs that cover them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 10 32 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - G1
     - The ECO's cell area goal added the patch's synthesized 925.3 um2 to
       release 1.1's area, with the 1,474 new registers as plain flops
       (0.2916 um2). The ECO must use scan flops (0.3645 um2, finding E4),
       107.5 um2 more, so no ECO of the patch met 8,815.4 um2.
     - Sign-off
     - Release 1.2 keeps the goal open in its record. A goal derived from
       a synthesized size counts new registers as scan flops: the top's
       1.3 goal is 8,000 + 925.3 + 107.5 = 9,032.8 um2.
     - The sign-off goals check of release 1.3 (runs 038 and 040)
   * - G2
     - The patch adds 1,474 registers and 7,347 cells in the channels
       around the tag macros and the slot table. Six routes of only the
       touched nets kept 260 to 800 detailed-route violations, so the ECO
       routed every signal net but the port cells' again (45,386 against
       14,000), and the top gave up 20 ps of setup and 3.7 ps of hold
       slack.
     - Sign-off
     - The change is taken into the base design, and both levels are
       built again from synthesis. Release 1.2 keeps its two open goals in
       its record (runs/035_release.rst).
     - The congestion of the rebuilt top around the tag macros and the
       slot table at global route (run 037), and both levels' sign-off
       (runs 039 and 040)
   * - G3
     - Only the context copy was synthesized. The park-pending flag
       design's size and bound were reasoned, so a cheaper design may
       exist.
     - Risk
     - The specification, section 5.7, says which figures were measured
       and which were reasoned. Release 1.3 keeps the measured design,
       whose function passed the three park runs and the model.
     - None, a statement in the specification
   * - G4
     - ``make slvt`` read the placement DEF of the partition and of
       release 1.1's top, and the final DEF of the ECO'd top, so the
       table compared 5.0% at placement with 6.2% on a final DEF.
     - Risk
     - make signoff reads the SLVT share on each level's final DEF, with
       each partition instance counted from the partition's final DEF.
       The README's table names the stage of each figure.
     - make signoff of release 1.3 (runs 039 and 040)
   * - G5
     - In shift mode at FF the router's final timing read -3.91 ps of hold
       at tx_start_3, the sign-off +2.43 ps and the open timer +7.06 ps.
       The clock paths were not compared.
     - Risk
     - At an output's hold check the router takes the reference
       register's late arrival less the CRPR credit and the sign-off's
       timer its early arrival, 38.7 ps of the 42.1 ps between them at
       tx_start_3 (1.2's -3.91 ps has the same cause). The router is the
       pessimistic side, so nothing follows from it. Comparing the port
       inputs found a cause in the flow: the route and finish stages
       picked the port delays' reference register on an unwired tree,
       3.4 ps off the final timing's, so the routed repair passed over
       port inputs under its margin. The top's route and finish stages
       read their constraints again on the extracted wires, and the
       routed margin rises from 3 to 6 ps, which the scan hops' 4.7 ps
       between the two extractions need.
     - runs/037_rebuild.rst, sections 4 and 5; the sign-off's hold at
       FF of release 1.3 (runs 038 and 040)
   * - H1
     - With the patch the top has 9,099 flops. The placement stage's
       stitch divides them over 12 chains, 759 a chain, above the top's
       700, and stops.
     - Sign-off
     - The top takes 14 chains of its own, scan_in[13:0] and
       scan_out[13:0], with the partitions' chains on scan_in[77:14]. All
       scan pins stand in the west edge's test and scan span.
     - The placement stage's stitch (649 to 650 flops a chain), the
       floorplan check's chain rule and the scan shift simulation through
       all 78 chains (run 037, and make signoff of runs 039 and 040)
   * - H2
     - The partition's 58% +-2 counts its placed cells and taps. On its
       final DEF it reads 61.4%, outside the band, so moving ``make
       utilization`` to the final DEF would fail the released partition.
     - Sign-off
     - Only ``make slvt`` moves to the final DEF. ``make utilization``
       keeps each level's stage (floorplan, section 9), and the tables name
       the stage.
     - make signoff of release 1.3 (runs 039 and 040)
   * - H3
     - After the lock holds the patched testbench and drops the ECO's
       limits file, a clone of release 1.1 or 1.2 fails the lock check,
       though its release runs passed it.
     - Risk
     - An earlier release stands on its release runs. A rebuild of one is
       made from its own commit away from the lock, where the lock check
       does not apply, and the release notes say so.
     - None, a statement in the release notes, section 2.4
   * - H4
     - A landing with the RTL patched but eco/rtl.patch still present runs
       CI's ECO part, whose patch step applies the patch a second time;
       a landing that deletes the ECO's limits file while the lock holds
       it fails the lock check.
     - CI
     - One commit brings the lock's copy, the RTL change, the three park
       runs and the removal of the ECO's patches, configuration, frozen
       table, limits file, pending rows and CI part together.
     - CI on the landing of release 1.3. CI run on a clean clone of
       c6fa695 alone passed every part but the partition's layout, whose
       failing-case target check_place_bad ended with status 141 where a
       pipe into head was cut; the pipe reads to its end from commit
       9fc62d1, and CI on a clean clone of 077cbb5 passed
