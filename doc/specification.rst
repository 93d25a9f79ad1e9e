.. ----------------------------------------------------------------------------
.. specification.rst  Ankobra-HAU specification
.. ----------------------------------------------------------------------------

==========================
Ankobra-HAU specification
==========================

1 Design
========

Ankobra-HAU is the coherent host attach unit of a server-attached accelerator
die. The accelerator's engines issue read and write commands of one to four
128-byte lines on 32 contexts. The unit splits each command into lines, gives
each line a slot of a 256-entry pool, spreads the lines over four link ports
and returns read data and write completions to the engines in per-context
order. The host answers every line out of order with done, retry or page
fault.

The design has two levels. The top ``hau`` holds the engine side, the line
tables, the 32 KB response buffer and the register port. Four copies of the
hardened partition ``hau_port`` (instances ``u_port0`` to ``u_port3``) hold
the link ports. All eleven SRAMs are in the top. The design is built in ASAP7
at 1.0625 GHz on clk_core and 1.0 GHz on the link clocks.

The slot number is also the line's tag on the link. The tag table, the
response buffer and the link table are all indexed by slot.

1.1 Size
--------

The first plan gave each partition 22,000 cells and the top's own logic
17,000. Synthesis at the frozen RTL, with REPLAY_DEPTH at 20, gave 16,143
cells for the partition and 40,185 for the top's own logic, and the plan was
corrected to these counts. The sign-off cell ceilings are twice the corrected
sizes. After the freeze the chain's append queue was cut to one entry. The
signed-off build of commit def755f gave 16,143 cells for the partition
(run 014) and 38,892 for the top's own logic (run 015). The 103,464 cells of
the whole design stay near the 105,000 first planned. The sizes are given in
the following table.

==========  =========  ==================  =====  =======  ===========  ==================
Level       Instances  Cells at synthesis  Run    Ceiling  Utilization  Die area goal
==========  =========  ==================  =====  =======  ===========  ==================
hau_port    4          16,143 each         014    32,000   58%          6,900 to 7,250 um2
hau         1          38,892 own cells    015    80,000   52%, 2:1     88,000 to 92,000 um2
==========  =========  ==================  =====  =======  ===========  ==================

The top's own logic is more than twice the first plan, mostly in the per-slot
state table of the line tracker and its lookups. Its synthesis is flat and
gave 7,627 registers in run 015. The count by unit therefore comes from a
second synthesis that keeps each unit as a module (``make synth_units``).
That run, on commit 2ff443f, whose RTL is that of def755f, gives 40,303 own
cells, 3.6% more than the flat run, with the same 7,627 registers. The top's
units are given in the following table.

==============================  ======  =========  =========
Unit                            Cells   Area, um2  Registers
==============================  ======  =========  =========
hau_cmd_split                      343       45.5         71
hau_line_alloc                   1,538      188.6        185
hau_line_track                   2,267      262.5        206
hau_slot_table                  17,219    2,195.5      2,423
hau_issue                        2,994      427.7        713
hau_wdata_pull                     908      141.2        343
hau_resp_xbar                    6,661    1,024.8      1,748
hau_deliver                      3,929      541.0        819
hau_chain                        2,757      395.1        611
hau_regs                         1,614      255.0        489
hau_clock_reset                     41        6.6         19
Top glue                            32        2.0          0
Total                           40,303    5,485.6      7,627
==============================  ======  =========  =========

The line allocator and the delivery unit each hold a ``hau_slot_pick``
(1,140 and 1,263 cells), counted in their rows. The line tracker's row
holds its retry pick (1,294 cells) but not the slot table, which has its
own row.

From release 1.3 the top's flat synthesis names every cell by the path of
its unit, so the count by unit comes from the flat netlist itself, in which
logic that synthesis moved across a unit's border counts where it ended.
With the park point change the top has 43,027 own cells of 6,134.9 um2
and 9,099 registers (run 037), as given in the following table. The slot
table holds the 1,280 context copies and the commit's 160 first-stage
registers, and the line tracker the 32 refault flags. The cells of the
SRAM wrappers (g_bank, g_tag and u_link_ram) and of the top's own glue
(the top level) have rows of their own.

==============================  ======  =========  =========
Unit                            Cells   Area, um2  Registers
==============================  ======  =========  =========
hau_cmd_split                      223       36.4         71
hau_line_alloc                   1,471      170.4        185
hau_line_track                   2,749      308.3        237
hau_slot_table                  19,441    2,782.1      3,863
hau_issue                        2,011      354.2        713
hau_wdata_pull                     560      122.3        343
hau_resp_xbar                    3,123      640.4      1,748
hau_deliver                      4,119      575.2        819
hau_chain                        1,524      285.4        611
hau_regs                         1,567      251.9        490
hau_clock_reset                     28        6.1         19
SRAM wrappers                    2,226      294.5          0
Top level                        3,985      307.7          0
Total                           43,027    6,134.9      9,099
==============================  ======  =========  =========

Release 1.4's mends bring the top to 45,857 own cells and 9,685 registers
at synthesis (run 042), 335.0 um2 more, most of it in the crossbar's third
staging entry of each port. The table above is release 1.3's. The
partition's table below is that of run 014, and at release 1.4 the
partition has 15,885 cells at synthesis.

The partition is synthesized with its units kept, and its units in run
014 are given in the following table.

==============================  ======  =========  =========
Unit                            Cells   Area, um2  Registers
==============================  ======  =========  =========
hau_rx_capture                     135       22.4         66
hau_rx_fifo                      1,057      232.1        618
hau_rx_decode                    2,062      314.8        450
hau_tx_link                      8,040    1,654.9      4,066
hau_tx_build                     1,159      191.9        167
hau_tx_fifo                      3,388      792.3      2,134
hau_tx_launch                      200       28.1         66
Partition glue                     102       14.2         35
Total                           16,143    3,250.8      7,602
==============================  ======  =========  =========

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The clocks are listed in the following table. Names at the partition drop the
port suffix (``rx_clk`` for ``rx_clk_0``).

=================  ===============================  =========  ===========================
Clock              Source                           Period     Uncertainty (hold, setup)
=================  ===============================  =========  ===========================
clk_core           North pin, chip PLL              941 ps     8 ps, 28 ps
rx_clk_0..3        South pin, forwarded by the PHY  1000 ps    8 ps, 30 ps
tx_clk_0..3        South pin, PHY transmit PLL      1000 ps    8 ps, 30 ps
tx_fwd_clk_0..3    Output pin, tx_clk inverted      1000 ps    8 ps, 30 ps
test_clk           West pin                         10 ns      8 ps, 30 ps
=================  ===============================  =========  ===========================

All clocks are asynchronous to each other except tx_fwd_clk to its tx_clk.
Every crossing is one of the two FIFOs of a port or a reset synchronizer, and
each is bounded by ``set_max_delay`` of at most 0.9 ns.

2.2 Resets
----------

Every register has a synchronous reset. The reset inputs are listed in the
following table.

============  ===========  ===============================================================
Input         Active       Domain and effect
============  ===========  ===============================================================
rst_core_n    low          clk_core of the top and of all four partitions
rx_rst_n_P    low          rx_clk of port P, and both sides of its RX FIFO
tx_rst_n_P    low          tx_clk of port P, and both sides of its TX FIFO
============  ===========  ===============================================================

rst_core_n is synchronized once at the top (``hau_reset_sync``) and reaches
every clk_core register through a pipeline of equal depth, so the top and all
partitions leave reset in the same cycle. The pipeline is four stages long at
the top. A partition receives ``core_rst`` (active high) after three stages
and registers it once more at its edge.

rx_rst_n_P and tx_rst_n_P are synchronized inside partition P. A reset of
either side of a FIFO resets both sides, and the write side is not ready
while either side is in reset. The PHY keeps rx_clk and tx_clk running
through its resets.

What a reset of each domain alone does is given in the following table.

===============  ===========================================================================
Reset alone      Effect
===============  ===========================================================================
clk_core         Every slot, table pointer, queue and counter of the top and of the
                 ports' clk_core logic is cleared. Both FIFOs of every port are
                 cleared. All lines in flight are lost, and the engine must drop its
                 own state of outstanding commands. Each port then runs the link
                 initialization of section 7.9 before it accepts a line.
rx_clk_P         Port P's RX capture and RX FIFO are cleared. The packet in progress
                 is lost. The decoder drops its partial packet. The next sequenced
                 packet carries an unexpected sequence number, so a NAK is sent and
                 the host replays. If none follows, the host's time-out replays.
                 No line is lost.
tx_clk_P         Port P's TX launch and TX FIFO are cleared. The packet in progress
                 is cut short and fails the host's CRC. The builder abandons the
                 packet it was writing, and the port replays from its replay buffer,
                 starting at a packet boundary. No line is lost.
===============  ===========================================================================

No port accepts a transfer while the logic behind it is in reset. While
clk_core is in reset, eng_cmd_ready, eng_rsm_ready, eng_wdp_req_valid,
eng_rdr_valid and reg_ack are low. The TX side of a port hears of a core
reset through its reset bridge, so a packet that is leaving, or that was
written whole into the TX FIFO, can still go out. Every tx_valid_P is low
from the 13th tx_clk edge after rst_core_n falls, and a packet still
leaving then is cut and fails the host's CRC. While rx_clk_P is in reset, nothing is
written into port P's RX FIFO. While tx_clk_P is in reset, tx_valid_P is low.

2.3 Modes
---------

The modes are ``func`` (test_mode 0, scan_en 0) and ``shift`` (test_mode 1,
scan_en 1). In shift mode every clock root is switched to test_clk by a
``hau_clock_mux``: one at the top for clk_core, and one each for rx_clk and
tx_clk in every partition. A partition's clk_core pin carries test_clk in
shift mode. Full scan uses SDFH flops, and clock gates are ``hau_clock_gate``
around ICGx1 with their test enable on scan_en.

Each scan chain stays within one functional clock domain and holds at most
700 flops. From release 1.3 the top has 9,099 flops, 1,472 more than at
release 1.1 with the slots' context copies and the refault flags, and takes
fourteen chains of its own, which hold at most 650 each; the partitions'
chains move up by two ports. (Release 1.2's ECO could add no scan port and
joined its new flops to the twelve chains of 1.1, up to 759 flops a chain.)
The chains are given in the following table.

=========  =================  =====================  ==================================
Level      Ports              Chains                 Domain
=========  =================  =====================  ==================================
hau_port   scan_in[15:0]      0                      rx_clk
hau_port   scan_in[15:0]      1                      tx_clk
hau_port   scan_in[15:0]      2 to 15                clk_core
hau        scan_in[77:0]      0 to 13                clk_core of the top's own logic
hau        scan_in[77:0]      14 + 16P + k           chain k of partition P
=========  =================  =====================  ==================================

The chains are stitched by the flow after placement and stitched again on
the built clock tree, each chain keeping its flops and its last flop but
walked one clock leaf after another, so that nearly every hop joins two flops
of one leaf. In the RTL the scan outputs are driven low, and the top passes
the partitions' scan ports through.

3 Top ports
===========

The top's ports are grouped by edge. Each link port P (0 to 3) repeats the
south group with the suffix ``_P``. All north and west outputs are driven
from a register, and all north and west inputs go to a register through a
few gates at most.

3.1 North edge, engine side
---------------------------

The engine-side ports are listed in the following table. All are synchronous
to clk_core.

=========================  =====  =======  ==========================================================
Port                       Dir    Width    Meaning
=========================  =====  =======  ==========================================================
clk_core                   in     1        Core clock
eng_cmd_valid              in     1        Command valid
eng_cmd_ready              out    1        Command register empty and out of reset
eng_cmd_write              in     1        1 for a write command, 0 for a read
eng_cmd_context            in     5        Context
eng_cmd_id                 in     8        Engine's command identifier, returned with every pull and return beat
eng_cmd_address            in     41       Effective address bits 47 to 7 of the first line
eng_cmd_lines              in     2        Number of lines minus one (0 to 3)
eng_rsm_valid              in     1        Resume valid
eng_rsm_ready              out    1        High whenever out of reset
eng_rsm_context            in     5        Context to resume
eng_wdp_req_valid          out    1        Write-data pull request
eng_wdp_req_ready          in     1        Engine takes the request
eng_wdp_req_slot           out    8        Slot of the line
eng_wdp_req_context        out    5        Context of the line
eng_wdp_req_id             out    8        Command identifier of the line
eng_wdp_req_fragment       out    2        Line index within its command
eng_wdp_data_valid         in     1        Pull data beat valid
eng_wdp_data               in     256      Pull data beat
eng_rdr_valid              out    1        Read return beat valid
eng_rdr_ready              in     1        Engine takes the beat
eng_rdr_kind               out    2        0 read data, 1 write done, 2 fault notice
eng_rdr_context            out    5        Context
eng_rdr_id                 out    8        Command identifier
eng_rdr_fragment           out    2        Line index within its command
eng_rdr_last               out    1        Final beat of the command's last line
eng_rdr_data               out    256      Read data, or the line address for a fault notice
=========================  =====  =======  ==========================================================

Line i of a command (fragment i) has the address ``eng_cmd_address + i``.
Line addresses wrap modulo 2^41.

The command, resume, pull request and read return channels use valid and
ready. A transfer happens on a rising edge of clk_core at which both are
high. Once valid is high it stays high, with its fields unchanged, until the
transfer.

Pull data has no ready. For every accepted pull request the engine returns
exactly four beats on eng_wdp_data_valid, beat j holding bytes 32j to 32j+31
of the line (bit 0 of eng_wdp_data is bit 0 of byte 32j). The first beat
comes at least one cycle after the request is accepted. Beats of different
requests never interleave and come in request order. Gaps between beats are
allowed. After a core reset the engine returns no data for requests it took
before the reset.

A read line is returned as four consecutive transfers of kind 0, beat j
holding bytes 32j to 32j+31. A write line is returned as one transfer of kind
1 with eng_rdr_data zero. A fault notice is one transfer of kind 2 with the
faulted line's address in eng_rdr_data[40:0] and zero above. eng_rdr_last is
high on the final transfer of the last line of a command (the line with
fragment equal to eng_cmd_lines) and never on a fault notice.

3.2 West edge, register port and test
-------------------------------------

The west-edge ports are listed in the following table.

=============  =====  =======  ====================================================
Port           Dir    Width    Meaning
=============  =====  =======  ====================================================
reg_req        in     1        Four-phase request, synchronous to clk_core
reg_ack        out    1        Four-phase acknowledge
reg_write      in     1        1 for a write
reg_address    in     16       Byte address, bits 1 and 0 ignored
reg_wdata      in     32       Write data
reg_rdata      out    32       Read data, valid while reg_ack is high
test_clk       in     1        Scan clock, 100 MHz
test_mode      in     1        Selects test_clk on every clock root
scan_en        in     1        Scan shift enable
scan_in        in     78       Scan chain inputs
scan_out       out    78       Scan chain outputs
rst_core_n     in     1        Core reset, active low
=============  =====  =======  ====================================================

3.3 South edge, link ports
--------------------------

Each link port P has the ports in the following table.

=============  =====  =======  ==============================================================
Port           Dir    Width    Meaning
=============  =====  =======  ==============================================================
rx_clk_P       in     1        RX clock forwarded by the PHY
rx_rst_n_P     in     1        RX reset, active low, synchronous to rx_clk_P after its synchronizer
rx_data_P      in     64       RX beat, eight 8-bit lane groups
rx_valid_P     in     1        RX beat valid
rx_start_P     in     1        RX beat is a packet's first beat
tx_clk_P       in     1        TX clock from the PHY's transmit PLL
tx_rst_n_P     in     1        TX reset, active low
tx_fwd_clk_P   out    1        tx_clk_P inverted, forwarded beside the TX data
tx_data_P      out    64       TX beat, eight 8-bit lane groups
tx_valid_P     out    1        TX beat valid
tx_start_P     out    1        TX beat is a packet's first beat
=============  =====  =======  ==============================================================

RX data is single data rate, sampled on the rising edge of rx_clk_P, and
changes 150 to 450 ps after that edge at the pins. TX data is launched on
the rising edge of tx_clk_P, so it is centred on the rising edge of
tx_fwd_clk_P and is valid from 350 ps before to 350 ps after it at the pins.

4 Register port
===============

4.1 Handshake
-------------

The register port is a four-phase handshake synchronous to clk_core. The
requester raises reg_req with reg_write, reg_address and reg_wdata stable.
The block performs the access and raises reg_ack, with reg_rdata valid for a
read. The requester then lowers reg_req, and the block lowers reg_ack. A new
request starts only after reg_ack is low. reg_ack rises no earlier than two
cycles after reg_req and no later than eight. Both bounds count clk_core
edges from the edge after which reg_req changed to the edge after which
reg_ack has changed. reg_rdata is zero while reg_ack
is low.

4.2 Register map
----------------

The registers are listed in the following table. A read of an unlisted
address returns zero, a write to it or to a read-only register is ignored,
and both are acknowledged. Counters wrap and are cleared by the core reset.

=========  ==============  ======  ==============================================================
Address    Name            Access  Contents
=========  ==============  ======  ==============================================================
0x0000     HAU_ID          RO      0x4841_5501
0x0004     HAU_STATUS      RO      [3:0] link up of ports 3 to 0, [24:16] free slots (0 to 256)
0x0008     HAU_PARKED      RO      Bit c set while context c is parked
0x000C     HAU_SCRATCH     RW      32-bit scratch, reset to 0
0x0010     LINES_DONE      RO      Lines delivered to the engine
0x0014     RETRIES         RO      Retry responses committed
0x0018     FAULTS          RO      Page-fault responses committed
0x001C     RESUMES         RO      Resumes accepted for parked contexts
0x0020+4P  PORT_ERRORS_P   RO      [15:0] RX packets dropped for a bad CRC, [31:16] replays started
0x0030+4P  PORT_CREDITS_P  RO      [7:0] request credits available, [15:8] retry credits held by the top
=========  ==============  ======  ==============================================================

5 Line flow
===========

5.1 Line states
---------------

Every slot has exactly one owner, kept as its state in flops at the top. The
states are given in the following table.

============  ===================================================================
State         Meaning
============  ===================================================================
free          On the free list
queued        In its port's issue queue, or about to enter it
sent          Passed to its port, waiting for a response
retry wait    Answered retry, in its port's retry queue
held          Left a queue because its context is parked
faulted       Answered page fault
done          Answered done, waiting for delivery
============  ===================================================================

A slot also carries its port (2 bits), read or write, its context, and a
retry-pending bit. The retry-pending bit is set when the line is answered
retry and cleared when the line is sent again.

5.2 Allocation and issue
------------------------

A command is accepted into a one-entry register when eng_cmd_valid and
eng_cmd_ready are both high. It waits there until the free list holds a slot
for each of its lines and each line's issue queue has room. An issue queue
holds eight lines and takes a new line only while it holds six or fewer. Line i then takes a slot, is written into the tag
table, is appended to its context's chain and is queued on port p, where p
is the XOR of line-address bits [1:0], [3:2], [5:4] and [7:6] (byte address
bits 14 to 7), so that a line address always uses one port.
The context's head and tail registers change in the cycle of allocation, and
a line allocated to an empty chain becomes its head at once.

A line allocated while its context is parked, or while its context's resume
is being walked, is made held at once and enters no queue.

The port takes a line when it has a request credit and room in its replay
buffer. A line of a context that is parked and not being walked that reaches
the head of an issue queue leaves it as held. When the head of a port's retry
queue can be sent, it goes before the head of the issue queue.

5.3 Responses
-------------

The port passes each response to the top as chunks, then a commit with its
status. A chunk is written into the response buffer only while its slot is
a read line in the sent state on that port. A commit is accepted only for a
slot in the sent state on that port, and is otherwise dropped.

- done: the line becomes done.
- retry: the line enters its port's retry queue with retry-pending set. It
  is sent again on the same port when the top holds a retry credit for that
  port. The send is a new request, so it uses one retry credit at the top
  and one request credit at the port.
- page fault: the line becomes faulted and its context is parked at the
  same edge, and a fault notice is returned on the read return at once,
  ahead of the context's data. The context is read from the slot's own
  copy, so the park waits for no other unit. The interface notes, section
  2.3, give the bounds from the commit at the partition's pins.

A line of a context that is parked and not being walked leaves a retry queue
as held, without using a retry credit, and keeps its retry-pending bit.

A fault notice goes ahead of every transfer of its context not yet
presented on eng_rdr when the answer is accepted, but never between the
beats of a read line whose first beat is presented. eng_rdr_kind 3 is never sent.

5.4 Resume
----------

A resume is accepted whenever the block is out of reset. A resume for a
context that is not parked has no effect. For a parked context it sets the
context's resume-pending flag. The context stays parked until none of its
lines is in an issue queue or a retry queue. The walker then clears the flag
and reads the context's chain from its head to its tail, in chain order. A
held or faulted line without retry-pending is queued on its port again. A
held line with retry-pending enters its port's retry queue and waits for a
retry credit. Lines in other states are left alone. Lines that the walker
queues are sent normally while the walk goes on.

Each context has a refault flag, set by every park of the context and
cleared when a resume of the context is accepted. When the walker has passed
the tail, the context is unparked, unless its refault flag or its
resume-pending flag is set, or a page fault parks it in that cycle. It then
stays parked, and a pending resume starts another walk. Lines that this
walk queued and that have not yet left their queue then leave it held, and
are sent only after the next resume. A line allocated in the cycle in which
the context is unparked, or later, is queued as usual. While a context is
being walked, none of its lines is delivered or freed. A walk starts only
when no line of the context is on the read return, because a line's slot is
freed only when its last transfer enters the read return's two-entry
output stage. The walker serves one context at a time.

5.5 Delivery
------------

Delivery picks, round robin, a context that is not being walked and whose
head line is done. When the pick offers nothing, the new head of the context
last taken is taken directly once the slot table finds it done, four cycles
after the take, so the lines of one context alone also leave every 4 core
cycles. A read line is returned as four beats from bank pairs
(0,1), (2,3), (4,5) and (6,7). A write line is returned as one completion
beat. A line's slot is freed when its last transfer enters the read
return's two-entry output stage, so up to two transfers waiting on eng_rdr
hold no slot. The link table then gives the context's next head. The four beats of a read line are never interleaved with other
transfers. A delivery that takes a context's tail line in the cycle of an
allocation to that context reads the next head from the link table, and the
bypass of section 8 returns the new slot.

Delivery holds two lines, the one being returned and the next. From the cycle
in which a page fault is taken until its notice is taken, a line that has not
sent its first beat does not start, whatever its context. The notice then
goes ahead of that line, which waits behind it and reads its banks again. A
transfer in the skid entry behind eng_rdr is not yet presented and goes
behind the notice too. A write completion therefore loads only into an empty
output register, and a read's first beat that waits in the skid entry is
dropped and read again. A read line whose first beat is presented finishes
first. A second line is taken
only behind a read line whose bank reads are all sent or behind a single
transfer that leaves in that cycle, so a notice always finds a free line.

5.6 Order at one address
------------------------

The order in which the host performs two outstanding lines to one address
is free, also within one context, because a retry can overtake. An engine
that needs that order waits for the first line's completion.

5.7 Park point
--------------

From release 1.2 a context parks at its page-fault commit: release 1.2
as a functional ECO of the routed top, release 1.3 in the base design,
synthesized and laid out anew. Releases 1.0 and 1.1 parked it when delivery
took the fault notice, which could come any number
of cycles later while the engine held eng_rdr_ready low. The commit knows
only the slot, and the tag table, whose one read port delivery and the issue
stage share, held the slot's context. Two designs were weighed, and their
figures are given in the following table.

=========================  ==============================  ==========================================
Figure                     Context copy in each slot       Park-pending flag in each slot
=========================  ==============================  ==========================================
Registers added            1,474, and 2 removed            about 290
Cells added                6,835 (synthesized)             about 1,700 (estimate from its parts)
Area added, um2            925.3 (synthesized)             about 260 (estimate)
Park bound                 4 cycles after the commit       none, up to 256 park reads queue
Tag table read port        unchanged                       a third requester, ahead of the issue stage
Layout reach               slot table, park and counter    tag macros' inputs, delivery, issue stage
=========================  ==============================  ==========================================

The copy was chosen. Its bound is fixed and exact, it adds no arbiter, and
neither delivery nor the issue stage waits for it. Its registers are
written only at allocation, behind each slot's existing clock gate. Each
commit channel reads them over its two stages, as it checks the slot's
state: by the slot's low bits in every group of sixteen in the first stage,
into 80 flops, and by the group in the second. A single 256-to-1 read in
the second stage missed the clock by 721 ps once placed around the slot
table (run 029). It costs 18% more synthesized cells at the top than
release 1.1 (44,443 against 37,608), and the core's utilization by
synthesized cells goes from 51.0% to 52.1%. The
flag design was not synthesized. Its figures add the delivery unit's slot
pick (1,263 cells), 256 flags and the read port's arbitration. It changes
the tag macros' address and enable inputs, which hold the top's SRAM paths.

Only the context copy's figures were measured. Its registers, cells and
area come from the synthesis of its RTL against release 1.1's (plan of
release 1.2, run 029), its park bound from the testbench's park monitor in
the runs park_ready_low, refault and fault_burst and from the response
pipeline's model, and its 721 ps miss from run 029's placement. Every
figure of the flag design is reasoned from its parts, as given above, and
none was synthesized, simulated or placed, so a smaller design may exist.
Release 1.3 keeps the measured design.

6 Partition boundary
====================

6.1 Ports
---------

The partition ``hau_port`` has the ports in the following table. Every
top-facing port is registered inside the partition. Names drop the port
suffix.

==========================  =====  =======  ===================================================================
Port                        Dir    Width    Meaning
==========================  =====  =======  ===================================================================
clk_core                    in     1        Core clock from the top's mux (test_clk in shift mode)
core_rst                    in     1        Core reset, active high, from the top's reset pipeline
test_clk                    in     1        Scan clock for the partition's rx_clk and tx_clk muxes
test_mode                   in     1        Selects test_clk on rx_clk and tx_clk
scan_en                     in     1        Scan shift enable
scan_in                     in     16       Scan chain inputs
scan_out                    out    16       Scan chain outputs
lreq_valid                  in     1        Line request valid
lreq_ready                  out    1        Port takes the line request
lreq_slot                   in     8        Slot, also the tag on the link
lreq_write                  in     1        1 for a write line
lreq_context                in     5        Context
lreq_id                     in     8        Command identifier
lreq_fragment               in     2        Line index within its command
lreq_address                in     41       Line address, bits 47 to 7
rsp_chunk_valid             out    1        Response chunk valid
rsp_chunk_slot              out    8        Slot named by the response
rsp_chunk_index             out    3        Chunk number k, 0 to 7, for bank k
rsp_chunk_data              out    128      Chunk data, beat 2k in bits 63:0 and beat 2k+1 in bits 127:64
rsp_commit_valid            out    1        Response commit valid
rsp_commit_slot             out    8        Slot
rsp_commit_status           out    2        0 done, 1 retry, 2 page fault
wdp_req_valid               out    1        Write-data pull request
wdp_req_ready               in     1        Top takes the pull request
wdp_req_slot                out    8        Slot
wdp_req_context             out    5        Context
wdp_req_id                  out    8        Command identifier
wdp_req_fragment            out    2        Line index within its command
wdp_data_valid              in     1        Pull data beat for this port
wdp_data                    in     256      Pull data beat
lnk_up                      out    1        Link initialized, lines are accepted
lnk_retry_grant             out    1        One retry credit granted by the host, a pulse per credit
lnk_crc_error               out    1        A received packet was dropped for a bad CRC, one pulse
lnk_replay                  out    1        A replay started, one pulse
lnk_credits                 out    8        Request credits available
rx_clk                      in     1        RX clock
rx_rst_n                    in     1        RX reset, active low
rx_data                     in     64       RX beat
rx_valid                    in     1        RX beat valid
rx_start                    in     1        RX packet start
tx_clk                      in     1        TX clock
tx_rst_n                    in     1        TX reset, active low
tx_fwd_clk                  out    1        Forwarded clock, tx_clk inverted
tx_data                     out    64       TX beat
tx_valid                    out    1        TX beat valid
tx_start                    out    1        TX packet start
==========================  =====  =======  ===================================================================

6.2 Rules at the boundary
-------------------------

lreq and wdp_req use valid and ready as in section 3.1. rsp_chunk,
rsp_commit, wdp_data and the lnk pulses have no ready, and the receiver takes
one in every cycle. A port emits at most one chunk in a cycle and at most one
commit in two cycles, and a commit comes at least two cycles after the last
chunk of its response. The top registers the chunks and the commits at its
edge, and ports 0 and 1, and ports 2 and 3, share one commit channel into
the slot table. A commit then passes two stages before it acts, so no slot
is picked for delivery while one of its chunks is still on its way.
A delivery read of a slot waits while a staged chunk of that slot has not
reached its bank, so a line is returned only after all its chunks are in
the response buffer.

The top returns pull data for a port's requests in that port's request
order, four beats for each, and beats for one port never interleave with
beats of another request of that port. A port has at most two pull
requests outstanding.

A done commit of a read line goes to the top at once. Every other commit is
held in a four-entry queue. A response that finds the queue full is dropped
like one with an unexpected sequence number, so the NAK brings it back. A
held commit waits until the port has applied the ack carried in the
commit's own packet, and while a pull for that slot is waiting, presented on
wdp_req or outstanding. It is sent when the pull's four beats have arrived. Held commits leave in
any order, each once its own conditions hold.
A pull that is waiting inside the port and not yet presented is dropped when
its replay entry is acknowledged. So the top never sees a write completed
while its data may still be pulled.

7 Link protocol
===============

7.1 Beats and framing
---------------------

Each port carries 64-bit beats at 1 GHz in each direction. Beats of one
packet are sent on consecutive cycles, with start on the header beat and
valid on every beat. A packet is a header beat, zero or sixteen data beats,
and a trailer beat. The header says whether data beats follow. A new packet
may start in the cycle after a trailer. A receiver takes only beats with
valid high, so a cycle without valid inside a packet only delays it. A
receiver that sees start in the middle of a packet drops the partial packet
and starts the new one. The partial packet is not counted in PORT_ERRORS_P
and asks for no NAK. A beat without start outside a packet is dropped.

7.2 Request header (block to host)
----------------------------------

The request header is laid out as in the following table.

=========  ===========  ====================================================
Bits       Field        Contents
=========  ===========  ====================================================
63:60      opcode       0x1 read, 0x2 write, 0x8 link, 0x9 init
59:54      sequence     Request sequence number (0 for link and init)
53:46      slot         Slot, the line's tag
45:41      context      Context
40:0       address      Line address, effective address bits 47 to 7
=========  ===========  ====================================================

A write packet carries sixteen data beats. Data beat i holds bytes 8i to
8i+7 of the line, byte 8i in bits 7:0. A read, link or init packet carries
none. Fields of link and init packets other than the opcode are zero.

7.3 Response header (host to block)
-----------------------------------

The response header is laid out as in the following table.

=========  ===========  ====================================================
Bits       Field        Contents
=========  ===========  ====================================================
63:60      opcode       0x4 done, 0x5 retry, 0x6 page fault, 0x8 link, 0xA init acknowledge
59:54      sequence     Response sequence number (0 for link and init acknowledge)
53:46      slot         Slot named by the response
45         data         1 when sixteen data beats follow (done of a read line)
44:0       reserved     Zero
=========  ===========  ====================================================

Data beat i of a done response holds bytes 8i to 8i+7 of the line, byte 8i
in bits 7:0. A sequenced response with a good CRC whose opcode is not done,
retry or page fault is dropped and NAKed like one with a bad CRC, but is not
counted in PORT_ERRORS_P[15:0].

7.4 Trailer and CRC
-------------------

The trailer holds the link field in bits 63:32 and a CRC-32 in bits 31:0.
The link field is laid out as in the following table. It is built when the
packet is sent, so a replayed packet carries the sender's current field.

=========  ===================  =======================================================================
Bits       Field                Contents
=========  ===================  =======================================================================
63:58      ack                  Next sequence number the sender expects to receive
57         nak                  Replay is requested from ack
56:49      credits              Request credits granted so far, modulo 256, zero in the block's packets
48:41      retry_credits        Retry credits granted so far, modulo 256, zero in the block's packets
40:32      reserved             Zero
=========  ===================  =======================================================================

The CRC uses the polynomial 0x04C11DB7 with an initial value of all ones, no
reflection and no final inversion. It runs over the header beat, each data
beat and the trailer's bits 63:32, bit 63 of each beat first. One bit step
is ``feedback = crc[31] ^ bit; crc = crc << 1; if feedback then crc ^=
0x04C11DB7``. The block generates the CRC in clk_core before the TX FIFO and
checks it in clk_core after the RX FIFO, so a beat lost or spliced at a
reset always fails the CRC.

7.5 Sequence numbers, acknowledge and replay
--------------------------------------------

Requests and responses each carry a 6-bit sequence number, counted
separately in each direction, starting at zero after initialization. Link
and init packets carry none. Both directions use go-back-N.

A receiver accepts a sequenced packet only if its CRC is good and its
sequence number is the one expected. Any other packet is dropped. A dropped
packet with a bad CRC, or a sequenced packet with an unexpected sequence
number, makes the receiver request a NAK. One trailer then carries nak set,
and no further NAK is sent until the expected packet arrives, or until a
reset of the block's TX side, which may have lost that trailer. A NAK not
yet sent when the expected packet arrives is not sent. A sequenced
packet with a good CRC that is dropped for its sequence number also makes
the receiver's link field due again, as if its ack had changed, since the
sender replays only what it has not seen acknowledged. A lost ack and a lost
NAK after it are so repaired by the next replay.

The link field of every packet with a good CRC is applied, including link
packets and packets dropped for their sequence number, but not that of a
packet with an undefined opcode, which is dropped like one with a bad CRC. Its ack frees every
replay entry older than the named sequence number, and is ignored if it
names a number outside the outstanding window. A nak replays, in order,
every entry from the named sequence number on. The block also replays
when 1024 core cycles have passed with a request unacknowledged, counted
from the later of the oldest unacknowledged request's send and the last ack
that moved or replay that started. A replayed write pulls its data from the engine again by slot.
The host likewise replays its unacknowledged responses after a time-out of
its own.

The block's replay buffer holds REPLAY_DEPTH request headers (16 planned, 8
to 20 accepted). A request is sent only while the buffer has room, so a port
keeps full rate while the ack round trip stays under REPLAY_DEPTH packets of
18 beats.

7.6 Credits
-----------

Request credits are granted by the host and counted by the block. The host
grants its initial credits in the init acknowledge and returns one as each
request leaves its buffer. A new request takes one credit, and a replayed
one takes none. Retry credits are granted per port by the host. The port
passes each new retry credit to the top as one pulse on lnk_retry_grant, and
the top counts them per port.

Both counts travel as cumulative counts modulo 256 in every link field, so a
lost or repeated packet loses no credit. The receiver takes the difference
from the last count it saw.

7.7 Link packets
----------------

A link packet is a header and a trailer that carry only the link field. It
has no sequence number, takes no credit and is not replayed. Each side sends
one when an ack, a NAK or a credit change has waited 32 cycles for another
packet to carry it. The block counts 32 clk_core cycles from the change of
its link field. The host also sends a link packet at least every 256
cycles in which it has sent no other packet, so a lost count is repeated.
The host never has more than 255 request credits, nor 255 retry credits,
granted and not yet used at one port.

7.8 Pacing
----------

A line takes exactly 18 beats, and a request or response without data takes
2. A port sends one line every 18 link cycles when it has requests, credits
and, before each write header, a buffered line of write data. It pulls the
data of the next write while the current packet is being sent.

7.9 Link initialization
-----------------------

After a core reset each port is down. It sends an init packet and repeats it
every 256 core cycles until it receives an init acknowledge with a good CRC.
The first init is written into the TX FIFO once the FIFO's clk_core side is
out of reset, 8 or 9 core cycles after the end of the core reset (the first
cycle with eng_rsm_ready high). The 256 cycles count from the end of the
core reset, so the first interval is 248 or 249 cycles. Each init's header
leaves with tx_start on the third or fourth tx_clk edge after its trailer is
written, 2.9 to 3.9 ns after the header's write, so the first init leaves
10.5 to 12.4 ns after the end of the core reset.
While down it drops every other packet without a NAK, and lreq_ready is low.
On an init the host drops every response it holds for the port, clears its
replay buffer, restarts both sequence numbers at zero and its credit counts
at zero, and sends an init acknowledge whose link field grants its initial
request and retry credits. The block takes the counts of the first init
acknowledge, raises lnk_up and ignores later ones. Because packets on one
link stay in order, every response sent before the host saw the init is
dropped, and an old response can never complete a new line.

8 Memories
==========

Every memory is an ASAP7 platform macro behind a wrapper, given in the
following table.

==============  ====================  =====  ==============================================
Wrapper         Macro                 Count  Contents
==============  ====================  =====  ==============================================
hau_tag_ram     fakeregfile_128x64    2      Line address, context, id, fragment, last,
                                             port and write (60 of 64 bits), with slot
                                             bit 7 selecting the macro
hau_sram_bank   fakeram_256x128       8      Response buffer, chunk k of slot s in row s
                                             of bank k
hau_link_ram    fakeram7_256x32       1      Next slot in the context chain, bits 7:0
==============  ====================  =====  ==============================================

The wrappers have these ports. All reads return data on the clock edge
after the address is taken.

- ``hau_sram_bank``: clk, enable, write, address[7:0], write_data[127:0],
  read_data[127:0].
- ``hau_tag_ram``: clk, write_enable, write_address[6:0], write_data[63:0],
  read_enable, read_address[6:0], read_data[63:0].
- ``hau_link_ram``: clk, enable, write, address[7:0], write_data[7:0],
  read_data[7:0].

The SRAMs have a typical-only timing view, so every figure that depends on
them is an estimate and the 10% derate applies.

The link table serves delivery reads first, then a queued append, then an
append of the cycle, then the walker. An append that cannot be written in
its own cycle waits in a one-entry queue. An allocation that meets a queued
append holds off the allocation of the next cycle. One entry is then
enough because delivery takes no line in the cycle after a take, so it
never reads the link table in two cycles in a row. A queue
filled behind a delivery read is therefore written in the next cycle, and
one filled behind the write of a queued append meets no allocation in the
next cycle. Simulation asserts that an append never meets a queued append
that is not written in the same cycle. Every delivery or walker read is
compared, when its data returns, with the queued append, including one
queued in the read's own cycle, and with the write in progress, and takes
the newest matching next slot from them.

9 Latency
=========

The two latency targets are given in the following table. Both are measured
by the testbench without contention.

=====================================  ====================================================  ======
Figure                                 From, to                                              Limit
=====================================  ====================================================  ======
rx_to_engine_cycles                    rx_clk edge that samples the trailer of a read        16
                                       line's done response at the pins, to the clk_core
                                       edge of the line's first eng_rdr transfer, when the
                                       line is next in order
accept_to_tx_cycles                    clk_core edge of a read command's acceptance, to the   13
                                       tx_clk edge that launches its request header
=====================================  ====================================================  ======

Both are counted in core cycles (941 ps) and rounded up. The budget for
each is spent as in the following table.

====================================================  ======================================
Step                                                  Cycles
====================================================  ======================================
Command register to slot, tag table write             2 core
Issue queue to the partition's lreq input register    2 core
tx_link and tx_build to the TX FIFO write             2 core
Gray pointer through two tx_clk flops                 up to 3 tx
Read and launch flop                                  2 tx
Total                                                 about 11.3 core
Trailer into the RX FIFO                              1 rx
Gray pointer through two core flops                   up to 3 core
FIFO read, CRC compare, commit register at the edge   2 core
Commit at the top, head ready                         2 core
Delivery arbitration, bank read address               2 core
Bank read, read mux register, north output register   3 core
Total                                                 about 13.1 core
====================================================  ======================================

10 Throughput
=============

Each port moves one line every 18 link cycles, and the read return delivers
one line every 4 core cycles, whatever the contexts, command lengths and
clock phases. The testbench's workload run measures five shapes: write and
read streams of four-line commands, single-line reads of many contexts on
all four ports with the link clocks at independent periods, a return of
lines spread over 32 contexts and a return of one context's backlog. It
prints each shape's figure and the worst of each kind as ``FIGURE
link_cycles_per_line`` and ``FIGURE return_cycles_per_line``.

The read return keeps its rate on one context because the slot table hands
delivery a context's new head when it is already done, four cycles after
the take of the line before it. The ports keep theirs because a bank pair
is offered to delivery in its read order ahead of the crossbar heads of
ports that hold one chunk, and a port's chunk then waits in a third staging
entry. A head with two or more chunks is never held back.
