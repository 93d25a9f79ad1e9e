.. ----------------------------------------------------------------------------
.. interface.rst  Ankobra-HAU ports, registers and ordering rules
.. ----------------------------------------------------------------------------

======================
Ankobra-HAU interface
======================

1 Design
========

Ankobra-HAU connects the engines of an accelerator die to the host through
four link ports. The engines issue read and write commands on the north edge,
supply write data when the block pulls it, and take read data, write
completions and fault notices from the read return. A register port sits on
the west edge. The four link ports sit on the south edge, each facing its PHY.

A command covers one to four 128-byte lines at consecutive line addresses of
one context. At the pins a line is named by its context, the engine's command
identifier and its fragment, which is the line's index within its command.
The block also gives each line a slot. The slot is the line's tag on the link
and appears on the pull request. The host answers every line with done, retry
or page fault, in any order.

Every north-edge signal and every register port signal on the west edge is
synchronous to clk_core and is sampled at its rising edge. The west edge
also carries rst_core_n, which is asynchronous (section 5), and the test
pins test_clk, test_mode, scan_en, scan_in and scan_out. The sizes, budgets
and internal line flow are derived in the Ankobra-HAU specification, and
latency and throughput are stated in its sections 9 and 10.

2 Engine channels
=================

2.1 Handshake
-------------

The command, resume, pull request and read return channels each use a valid
and a ready signal. A transfer takes place at a rising edge of clk_core at
which both are high. Once valid is high, it stays high with its fields
unchanged until the transfer. Only a core reset can end a valid without a
transfer (section 5).

The block drives its valid and ready outputs from registers, so they never
depend on an input in the same cycle. A ready output of the block, once
high, stays high until a transfer takes place or a core reset begins. The
block raises its valid outputs without waiting for ready. The engine may
raise and lower eng_wdp_req_ready and eng_rdr_ready in any cycle.

2.2 Command
-----------

The command channel has the ports in the following table.

===================  =====  =====  ===========================================================
Port                 Dir    Width  Meaning
===================  =====  =====  ===========================================================
eng_cmd_valid        in     1      Command valid
eng_cmd_ready        out    1      Command register empty and the block out of reset
eng_cmd_write        in     1      1 for a write command, 0 for a read
eng_cmd_context      in     5      Context, 0 to 31
eng_cmd_id           in     8      Engine's command identifier
eng_cmd_address      in     41     Line address of fragment 0, effective address bits 47 to 7
eng_cmd_lines        in     2      Number of lines minus one
===================  =====  =====  ===========================================================

The block holds one command at a time in its command register.
eng_cmd_ready is low from the transfer until every line of the command has a
slot, and rises again after that. Fragment i has the line address
eng_cmd_address + i, modulo 2^41. Each line is sent on the port selected by
its line address (Ankobra-HAU specification, section 5.2), so all lines to
one address use the same port.

A command for a parked context is accepted like any other. Its lines are not
sent until the context has been resumed.

The block places no condition on eng_cmd_id and returns it with every pull
request and every read return transfer of the command. The engine matches
them by context, identifier and fragment, so it must keep the identifiers of
its outstanding commands on one context distinct.

2.3 Resume
----------

The resume channel has the ports in the following table.

===================  =====  =====  ===========================================================
Port                 Dir    Width  Meaning
===================  =====  =====  ===========================================================
eng_rsm_valid        in     1      Resume valid
eng_rsm_ready        out    1      High whenever the block is out of reset
eng_rsm_context      in     5      Context to resume
===================  =====  =====  ===========================================================

A resume is accepted in every cycle in which the block is out of reset. It
never waits for free slots or for any other channel. A context is parked
from the page-fault answer of one of its lines until the walk that follows
its resume has ended, and HAU_PARKED shows it. A resume for a parked context
restarts it. The block first waits until none of the context's lines is in a
port's issue or retry queue. It then queues the context's faulted and held
lines for sending in context order, and clears the context's HAU_PARKED bit. A
held line that was answered retry still waits for a retry credit of its
port. A resume for a context that is not parked has no effect.

The park point is bounded from the page-fault commit on a partition's
rsp_commit pins (specification, section 6.2). Counted in clk_core cycles
after the cycle of that commit, the bounds are given in the following table.
They hold whatever the read return, the engine's eng_rdr_ready and the other
channels do.

==============================================================  ==========
Event                                                           From cycle
==============================================================  ==========
Context parked and shown in HAU_PARKED                          4
A line of the context that is allocated or leaves a queue held  4
FAULTS has counted the answer                                   5
No line of the context newly presented on a partition's lreq    5
==============================================================  ==========

The last row holds until a resume of the context is accepted. At the
block's pins, the commit of a page fault on a read line follows the last
beat of its response at the port's RX pins by at most 12 cycles, where the
port's commit channel holds no other commit back and the port is not
replaying. Such a context is
therefore parked from cycle 16 after that beat, HAU_PARKED shows it from
then and FAULTS has counted it from cycle 17. A command of the context
accepted from cycle 16 on is held, and none of its lines is sent on a TX
port before a resume of the context is accepted. Each commit that the port
holds back ahead of it adds 2 cycles, and a write line's commit also waits
for its pull (specification, section 6.2).

The fault notice is taken into the read return only after the park, so the
engine never sees a notice of a context that the answer has not yet parked.
Each context also has a refault flag. Every park sets it, and a resume of
the context that is accepted clears it. When the walk that follows a resume
ends, the context stays parked if the flag is set, if a later resume of the
context is pending, or if a page fault parks it in that cycle. A fault
answered after a resume was accepted so keeps the context parked, whether
the resume still waits behind another context's walk or the walk is in its
settle, check pass, back-off or requeue pass.

The engine issues one resume after each fault notice, once it has made the
page available. A resume that arrives while an earlier resume of the same
context is still being handled is kept and handled after it. A resume is
therefore never lost, and an extra one only repeats the walk. A resume that
answers a notice finds the context parked, unless a resume accepted after
that fault's park has already ended its walk. That walk has then queued the
faulted line again, and the later resume has no effect.

2.4 Write-data pull
-------------------

The write-data pull has the ports in the following table. The request ports
form a valid and ready channel. The data ports have no ready.

=====================  =====  =====  =========================================================
Port                   Dir    Width  Meaning
=====================  =====  =====  =========================================================
eng_wdp_req_valid      out    1      Pull request valid
eng_wdp_req_ready      in     1      Engine takes the request
eng_wdp_req_slot       out    8      Slot of the line
eng_wdp_req_context    out    5      Context of the line
eng_wdp_req_id         out    8      Command identifier of the line
eng_wdp_req_fragment   out    2      Fragment of the line
eng_wdp_data_valid     in     1      Pull data beat valid
eng_wdp_data           in     256    Pull data beat
=====================  =====  =====  =========================================================

The block pulls the data of a write line before it first sends the line. It
pulls the data again each time the line is sent again, after a link replay,
a retry or a resume. The engine keeps the data of a write line unchanged
from the acceptance of its command until the line's write completion has
been transferred on the read return, and returns the same data for every
pull of the line. The block presents no pull request for a line after its
write completion, and transfers the completion only after every pull of the
line has received its four beats.

For every accepted pull request the engine returns exactly four beats with
eng_wdp_data_valid high. Beat j holds bytes 32j to 32j+31 of the line, and
bit 0 of eng_wdp_data is bit 0 of byte 32j. The first beat is sampled no
earlier than the rising edge after the request's transfer. Beats of
different requests never interleave and come in the order in which the
requests were accepted. Gaps between beats are allowed. The block takes a
beat at every rising edge at which eng_wdp_data_valid is high, and the
engine raises it only for beats of accepted requests.

At most eight pull requests are outstanding at once, two for each port. A
request is outstanding from its transfer until its fourth beat. The engine
must serve pull requests and their data without waiting for a command,
resume or read return transfer, because a port that lacks write data stops
sending and the read return can then wait on it.

2.5 Read return
---------------

The read return has the ports in the following table.

===================  =====  =====  ===========================================================
Port                 Dir    Width  Meaning
===================  =====  =====  ===========================================================
eng_rdr_valid        out    1      Return transfer valid
eng_rdr_ready        in     1      Engine takes the transfer
eng_rdr_kind         out    2      Kind of transfer
eng_rdr_context      out    5      Context of the line
eng_rdr_id           out    8      Command identifier of the line
eng_rdr_fragment     out    2      Fragment of the line
eng_rdr_last         out    1      Final transfer of the command's last line
eng_rdr_data         out    256    Read data, or the faulted line's address
===================  =====  =====  ===========================================================

The kinds of transfer are given in the following table.

====  ============  =========  ===================================================================
Kind  Name          Transfers  eng_rdr_data
====  ============  =========  ===================================================================
0     Read data     4          Beat j holds bytes 32j to 32j+31 of the line
1     Write done    1          Zero
2     Fault notice  1          Line address of the faulted line in bits 40:0, zero above
3     None          0          Never sent
====  ============  =========  ===================================================================

eng_rdr_context, eng_rdr_id and eng_rdr_fragment name the line on every
transfer. eng_rdr_last is high on the final transfer of the line whose
fragment equals the command's eng_cmd_lines, and never on a fault notice.
Byte b of the read data is byte b of the host's done response for the line,
whose data beat i holds bytes 8i to 8i+7 with byte 8i in bits 7:0.

Every accepted line is returned exactly once, as read data or as a write
completion, unless a core reset intervenes. The lines of one context are
returned in the order in which their commands were accepted and, within a
command, in fragment order. The four beats of a read line are four
consecutive transfers in beat order, with no other transfer between them.
The order between lines of different contexts is free.

Each page-fault answer accepted for a line gives one fault notice. The
notice goes ahead of every transfer of its context not yet presented on
eng_rdr when the answer is accepted, but never between the beats of a read
line whose first beat is presented. The context's lines ahead of the faulted line are
still returned while it is parked. The faulted line and every later line of
the context are returned only after a resume, in context order. A line that
faults again after it is sent again gives a new notice.

3 Register port
===============

3.1 Handshake
-------------

The register port has the ports in the following table.

===============  =====  =====  ================================================================
Port             Dir    Width  Meaning
===============  =====  =====  ================================================================
reg_req          in     1      Request, synchronous to clk_core
reg_ack          out    1      Acknowledge
reg_write        in     1      1 for a write, 0 for a read
reg_address      in     16     Byte address, bits 1 and 0 ignored
reg_wdata        in     32     Write data
reg_rdata        out    32     Read data
===============  =====  =====  ================================================================

The port uses a four-phase handshake. The requester raises reg_req with
reg_write, reg_address and reg_wdata stable, and holds them until reg_ack
rises. The block raises reg_ack two to eight cycles after reg_req rises. The
requester then lowers reg_req, and the block lowers reg_ack one or two
cycles later. Both bounds count clk_core edges from the edge after which
reg_req changed to the edge after which reg_ack has changed. A new request
starts only after reg_ack is low.

A write has taken effect when reg_ack rises. A read returns the register's
value in one cycle between the rise of reg_req and the rise of reg_ack, with
all fields of the register taken in the same cycle. reg_rdata holds the read
value while reg_ack is high after a read, and is zero at all other times.
The port never waits for line traffic, and line traffic never waits for the
port.

3.2 Register map
----------------

The registers are listed in the following table. Every register is 32 bits
wide, and bits not listed read as zero. A read of an unlisted address
returns zero, and a write to it or to a read-only register is ignored. Both
are acknowledged like any other access. Every register is cleared by a core
reset, and the counters wrap.

=================  ==============  ======  ===============================================================
Address            Name            Access  Contents
=================  ==============  ======  ===============================================================
0x0000             HAU_ID          RO      0x4841_5501
0x0004             HAU_STATUS      RO      [3:0] link up of ports 3 to 0, [24:16] free slots
0x0008             HAU_PARKED      RO      Bit c set while context c is parked
0x000C             HAU_SCRATCH     RW      Scratch value, no effect on the block
0x0010             LINES_DONE      RO      Lines returned to the engine
0x0014             RETRIES         RO      Retry answers accepted
0x0018             FAULTS          RO      Page-fault answers accepted
0x001C             RESUMES         RO      Resumes accepted for parked contexts
0x0020 + 4P        PORT_ERRORS_P   RO      [15:0] packets dropped for a bad CRC, [31:16] replays started
0x0030 + 4P        PORT_CREDITS_P  RO      [7:0] request credits available, [15:8] retry credits held
=================  ==============  ======  ===============================================================

What each field counts or shows is given in the following table.

==========================  ========================================================================
Field                       Counts or shows
==========================  ========================================================================
Link up                     The port has completed its link initialization since the last core reset
Free slots                  Slots in the free state, 0 to 256, and 256 when the block is idle. A
                            line's slot is freed when its last transfer enters the read return's
                            two-entry output stage, so up to two transfers waiting on eng_rdr
                            hold no slot
HAU_PARKED bit c            Context c from its page-fault answer until the end of its walk, with
                            the bound of section 2.3
LINES_DONE                  Each line at its final transfer on the read return. Fault notices are
                            not counted
RETRIES, FAULTS             Each answer accepted for a slot sent on that port, FAULTS with the
                            bound of section 2.3. Dropped answers are not counted
RESUMES                     Each resume accepted while the context's HAU_PARKED bit is set
PORT_ERRORS_P [15:0]        Each packet received on port P and dropped for a bad CRC, also while
                            the link is down
PORT_ERRORS_P [31:16]       Each replay started on port P, after a NAK, an ack time-out or a TX reset
PORT_CREDITS_P [7:0]        Request credits that port P holds and has not used
PORT_CREDITS_P [15:8]       Retry credits granted on port P that no retried line has used yet
==========================  ========================================================================

A read samples every field at the second clk_core edge after the edge after
which reg_req rose, so the block's handshake counts of section 3.1 are fixed
at three edges for the rise and two for the fall. A field shows an event
only when its lag, given in the following table, has passed by that edge.
Events that start at a link's RX pins are counted in clk_core edges after
the rx_clk_P edge that samples the packet's trailer, which includes the RX
FIFO's crossing.

==========================  ===========  =====================================================
Field                       Lag, edges   Counted from
==========================  ===========  =====================================================
Link up                     10 or 11     The init acknowledge's trailer
Free slots, fewer           2            The eng_cmd transfer, for the command's first line,
                                         and one more for each further line
Free slots, more            0 or 1       The line's final eng_rdr transfer, which it can
                                         precede while eng_rdr_ready is low
HAU_PARKED bit c, set       11 to 15     The page-fault answer's trailer
HAU_PARKED bit c, clear     1            The end of the context's walk
LINES_DONE                  3            The line's final eng_rdr transfer
RETRIES, FAULTS             12 to 16     The answer's trailer, more while the answer is held
                                         by a pull (specification, section 6.2)
RESUMES                     3            The eng_rsm transfer
PORT_ERRORS_P [15:0]        9 or 10      The dropped packet's trailer
PORT_ERRORS_P [31:16]       12 or 13     The trailer that carries the NAK, and 3 after the
                                         start of a replay after a time-out or a TX reset
PORT_CREDITS_P [7:0]        11 or 12     The trailer that returns a credit
PORT_CREDITS_P [7:0], used  5            The line request's transfer into the partition,
                                         before its header reaches the TX pins
PORT_CREDITS_P [15:8]       11 or 12     The trailer that grants a retry credit, and 2 after
                                         the send of a retried line that uses one
==========================  ===========  =====================================================

4 Link ports
============

4.1 Pins
--------

Each link port P, 0 to 3, has the pins in the following table.

==============  =====  =====  =================================================================
Pin             Dir    Width  Meaning
==============  =====  =====  =================================================================
rx_clk_P        in     1      RX clock forwarded by the PHY
rx_rst_n_P      in     1      RX reset, active low
rx_data_P       in     64     RX beat, eight 8-bit lane groups
rx_valid_P      in     1      RX beat valid
rx_start_P      in     1      RX beat is the first beat of a packet
tx_clk_P        in     1      TX clock from the PHY's transmit PLL
tx_rst_n_P      in     1      TX reset, active low
tx_fwd_clk_P    out    1      tx_clk_P inverted, forwarded beside the TX data
tx_data_P       out    64     TX beat, eight 8-bit lane groups
tx_valid_P      out    1      TX beat valid
tx_start_P      out    1      TX beat is the first beat of a packet
==============  =====  =====  =================================================================

RX data is single data rate and is sampled at the rising edge of rx_clk_P.
At the pins it changes between 150 ps and 450 ps after that edge. TX data is
launched at the rising edge of tx_clk_P. At the pins it is valid from 350 ps
before to 350 ps after each rising edge of tx_fwd_clk_P. tx_fwd_clk_P
toggles whenever tx_clk_P runs, also during a reset.

The PHY may hold tx_clk_P low for whole cycles. The TX side then keeps its
state, and the packet in progress continues with the next rising edge, so
consecutive beats of a packet are consecutive cycles of tx_clk_P.

An ack takes effect within 64 ns of the last beat of the trailer that
carries it, not counting the cycles in which the PHY holds tx_clk_P low. From then on no request that the ack covers is sent again, and
a later replay starts after it.

4.2 Beats and packets
---------------------

A beat is 64 bits, and a packet is a header beat, zero or sixteen data beats
and a trailer beat. The block sends the beats of one packet on consecutive
tx_clk cycles, with tx_start high on the header beat only and tx_valid high
on every beat. A new packet may start in the cycle after a trailer, and
tx_valid is low while no packet is sent. tx_data and tx_start carry no
meaning while tx_valid is low.

The receiver takes only beats with rx_valid high, so a cycle with rx_valid
low inside a packet only delays it. A beat with rx_start high begins a new
packet. If a packet is in progress, it is dropped. A beat without rx_start
outside a packet is dropped.

The packet types are given in the following table. The header, trailer and
CRC layouts are given in the Ankobra-HAU specification, sections 7.2 to 7.4.

==================  =============  ================================  =========  ======  ========
Packet              Direction      Beats                             Sequenced  Credit  Replayed
==================  =============  ================================  =========  ======  ========
Read request        block to host  2                                 yes        yes     yes
Write request       block to host  18                                yes        yes     yes
Init                block to host  2                                 no         no      no
Done                host to block  18 with read data, otherwise 2    yes        no      yes
Retry               host to block  2                                 yes        no      yes
Page fault          host to block  2                                 yes        no      yes
Init acknowledge    host to block  2                                 no         no      no
Link                both           2                                 no         no      no
==================  =============  ================================  =========  ======  ========

Each sequenced packet carries the sender's next sequence number, and both
directions use go-back-N. Every packet's trailer carries the sender's
current link field, which holds its ack, its NAK request and, from the
host, its cumulative request and retry credit counts. The block's rules for
acknowledge, NAK, time-out replay, credits, link packets and initialization
are those of the Ankobra-HAU specification, sections 7.5 to 7.9. A new
request takes one request credit, and a retried line takes one retry credit
of its port as well.

4.3 Link initialization
-----------------------

After a core reset every port is down. It sends init packets until it
receives an init acknowledge with a good CRC, and drops every other packet
without a NAK while down. The port then takes the credit counts of that
init acknowledge and sets its link-up bit in HAU_STATUS. Lines allocated
before the link is up wait in their port's queue. The link stays up through
a reset of rx_clk_P or tx_clk_P alone.

4.4 Host obligations
--------------------

The host must behave as follows for the block to keep its guarantees:

- It answers every request it accepts exactly once, with done, retry or page
  fault, naming the request's slot. A done for a read line carries sixteen
  data beats, and every other answer carries none.
- It accepts requests in sequence order, drops any other request and asks
  for a replay with a NAK.
- It replays its own unacknowledged responses after a NAK, and also after a
  time-out of its own choosing, so that a lost last response is recovered.
- It grants request credits in its init acknowledge and returns one as each
  request leaves its buffer. It grants retry credits for its port. It never
  holds more than 255 request credits, nor more than 255 retry credits,
  granted and not yet used by the block.
- On an init it drops every response that it holds for the port, and restarts
  its sequence numbers and credit counts before it sends the init
  acknowledge.
- It keeps rx_clk_P running through the block's resets. Cycles with
  rx_valid_P low inside a packet are allowed and only delay the packet.

A reset of the host's own link state needs a core reset of the block,
because the block has no other way to restart a link that is up.

5 Resets
========

Each reset input can be asserted and released at any time, without regard to
its clock, because it is synchronized inside the block. A reset must be held
low for at least 16 cycles of its own clock (clk_core for rst_core_n,
rx_clk_P and tx_clk_P for the others), and that clock must run throughout.
The block enters a reset within eight cycles of its clock after the input
falls, and transfers completed before then count as accepted. It leaves a
core reset within eight clk_core cycles after rst_core_n rises. The end of a
core reset is seen at the pins as the first cycle in which eng_rsm_ready is
high. From that cycle every channel and the register port work normally,
also for a transfer or request in that first cycle.

What each reset alone shows at the pins is given in the following table.

=================  ======================================================  ==============================================
Reset              During the reset                                        After the reset
=================  ======================================================  ==============================================
rst_core_n         eng_cmd_ready, eng_rsm_ready, eng_wdp_req_valid,        Every line, park, counter and credit is gone.
                   eng_rdr_valid and reg_ack are low. Inputs are ignored.  Registers hold their reset values. Every port
                   tx_valid_P of every port is low from the 13th           runs link initialization (section 4.3)
                   tx_clk_P edge after the fall. A packet leaving then
                   is cut and fails the host's CRC.
rx_rst_n_P         Beats on port P are ignored                             No line is lost. A packet cut by the reset is
                                                                           replayed by the host
tx_rst_n_P         tx_valid_P is low                                       No line is lost. The port replays from its
                                                                           replay buffer, starting at a packet boundary
=================  ======================================================  ==============================================

A valid input held high through a core reset is taken as a new transfer
after it. A register request that is high during a core reset, or whose
acknowledge a core reset removes, is served as a new request after it. The
engine returns no pull data for requests that it accepted before a core
reset, so no eng_wdp_data_valid beat comes after the reset until the first
new pull request has been accepted.

6 Contention
============

The following table gives the outcome wherever requests can meet on one
address or resource, or states that their order is free. A free order means
that the testbench accepts every order the rules of sections 2 to 5 allow.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Two outstanding lines to one address, in one context or in two
     - The order in which the host performs them is free, because a retry
       can overtake. Both use the same port. The engine is still answered in
       per-context order. An engine that needs the order at the host waits
       for the first line's completion before it issues the second.
   * - Two contexts on one port
     - Each context's lines on the port are first sent in context order, and
       the order between the two contexts is free. A line sent again after a
       retry or a resume can follow later lines. A parked context's lines
       leave the port's queues and do not hold up the other context. The
       order between a port's retried lines and its new lines is free. On
       the read return, a context whose next line is not complete never
       holds up the other.
   * - Four ports on one bank, with delivery reading it
     - Every chunk of every port is written and none is dropped. A line's
       answer is applied only after all its chunks are in the buffer, and a
       line is read for delivery only after that. The order of bank accesses
       between ports is free and is seen only as latency.
   * - Register access during traffic
     - Neither waits for the other, and reg_ack keeps its bound of section
       3.1. A read returns the values of one cycle within the access, so a
       counter read twice may differ. A write to HAU_SCRATCH has no effect on
       traffic.
   * - Resume while answers for the context arrive
     - Answers for the context's sent lines are accepted as usual. A done
       line waits until the walk has ended and is then returned in order. A
       retried line is sent again only with a retry credit, also after the
       walk. A new page fault gives a new fault notice and keeps the context
       parked. Whether the pending walk or the walk after the next resume
       sends that line again is free.
   * - Resume for a context that is not parked
     - It is accepted and has no effect, and RESUMES does not count it. A
       resume that meets, in one cycle, the page-fault answer that parks its
       context may take effect or not. That order is free.
   * - Commands while the free list is empty
     - The command waits in the command register with eng_cmd_ready low, and
       no later command is taken. Resumes, pulls, the read return and the
       register port go on. The command proceeds as returned lines free
       their slots, also when a parked context holds every slot. A command
       waits in the same way while the issue queue of one of its lines holds
       more than six of its eight lines, so a port short of credits holds
       commands for all four ports while slots are free.
   * - Pulls from several ports
     - Requests are presented one at a time, and their order between ports
       is free. The data of each request goes to the port that issued it.
   * - Core reset while lines are outstanding
     - Every outstanding line is lost without a return, fault notice or
       further pull. The engine drops its own state of those commands. Every
       link re-initializes, and lines of commands accepted after the reset
       are sent once their port is up.
   * - rx_rst_n_P or tx_rst_n_P alone in mid-traffic
     - No line is lost and none is returned twice. The lines on port P are
       delayed by the replay. A write line on port P may be pulled again.
