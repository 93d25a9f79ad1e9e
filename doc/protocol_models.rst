.. ----------------------------------------------------------------------------
.. protocol_models.rst  Murphi models of the line protocol and response pipeline
.. ----------------------------------------------------------------------------

=================================
Ankobra-HAU protocol models
=================================

1 Models
========

The line protocol and the response pipeline of Ankobra-HAU are checked in two
Murphi models with the explicit-state model checker Rumur. Both models are
written from the specification, sections 5, 7 and 8, at the smallest size at
which requests collide.

- ``model/line_protocol.m`` holds the messages between engine, top, port and
  host. A message that its receiver does not expect in its present state is
  an error.
- ``model/response_pipeline.m`` holds the top's response and delivery
  pipeline cycle by cycle, with its tables and only the stalls and bypasses
  that the specification states.

``make model`` generates each checker with Rumur, compiles it with
``cc -O2 -mcx16`` and runs it. The fragment is ``model/model.mk``, and its
products go to ``build/model/``. A run fails on any error that Rumur reports,
on a non-zero exit and on a run longer than 300 s. The models do not run in
CI. Rumur comes from the Debian package ``rumur``.

Deadlock is checked as Rumur's stuttering deadlock. It is a reachable state in
which every enabled rule leaves the state unchanged. Rumur's ``liveness``
property was tried first, but its proof step handled about 200 states a
second and could not finish at these sizes.

2 Line protocol model
=====================

2.1 Contents
------------

The model's actors and what each of them does are given in the following
table.

===========  ===================================================================
Actor        Rules
===========  ===================================================================
Engine       Issues one-line read or write commands into the command register,
             resumes a parked context, returns pull data in request order
Top          Allocates the lowest free slot, appends the line to its context
             chain, issues from the issue queue and the retry queue, spends
             retry credits, parks, walks and unparks contexts, delivers the
             head line of a context
Port         Takes a line when it holds a request credit and replay room,
             pulls write data before each send and each replay, sends
             requests and link packets, replays on NAK and on ack timeout,
             applies the link field of every good packet, holds a commit
             while a pull for its slot is outstanding, runs the link
             initialization
Host         Accepts requests in sequence, answers held requests out of order
             with done, retry or page fault, returns request credits, grants
             retry credits, replays responses on NAK and on ack timeout,
             repeats its link field, answers the init packet
Link         Delivers, corrupts or loses each packet, within an error budget
Core reset   Clears the top and the port's clk_core state and takes the link
             down until the init exchange is complete
===========  ===================================================================

A packet is received in the step that sends it, or it arrives with a bad
CRC, or it is lost. The link keeps packets in order and each receiver takes
one in every cycle, so time in flight has the same effect as a later send.
Sequence numbers and the cumulative credit counts are kept modulo 4. Each of
the four counter families is rotated after every step so that the host's own
counter stays at zero, which folds states that differ only by an offset.

2.2 Sizes
---------

The sizes that ``make model`` checks are given in the following table. They
are set as constants at the top of the model.

==============================  =====  ===============================================
Constant                        Value  Note
==============================  =====  ===============================================
SLOTS                           2      Slots in the pool
CONTEXTS                        1      Contexts
SEQUENCES                       4      Sequence numbers in each direction
REPLAY_DEPTH                    2      Replay entries at the port and at the host
HOST_CREDITS                    2      Request credits granted at initialization
COUNT_MODULUS                   4      Range of the cumulative credit counts
PULL_DEPTH                      2      Pull requests outstanding at the engine
LINK_ERRORS                     1      Packets lost or corrupted in one run
CORE_RESETS                     0      Core resets in one run
WRITES                          1      Write commands allowed
==============================  =====  ===============================================

2.3 Checks
----------

The properties of the line protocol model are given in the following table.

=================  ==============================================================================
Property           Check
=================  ==============================================================================
Ownership          Every live line sits in its context chain. A line is queued exactly while it
                   sits in the issue queue, and waits for retry exactly while it sits in the
                   retry queue. A retry-pending line is only in retry wait or held
Single request     The host never holds two requests for one slot. A commit is accepted only for
                   a sent line
Slot reuse         A slot is allocated only when no host request, unaccepted response, replay
                   entry, held commit or pull can still complete, resend or pull it. At link up
                   the host holds nothing of an earlier link
Data               Every pull is presented and returned for a live write line
Credits            The host never receives a request beyond its grant. A retried line reaches
                   the host only after a retry credit was granted for it. The block never counts
                   more request credits than the host granted
Order              A line leaves the issue queue only when no older line of its context is held,
                   or faulted and not yet passed by the walker. A retried line may overtake
Deadlock           No reachable state in which nothing changes (Rumur's stuttering deadlock)
=================  ==============================================================================

An ack timeout is taken only when the other side has nothing left to send,
and again only after an ack has moved or a packet was lost. A recovery that
needs repeated timeouts without progress then ends in a state that only
repeats itself, which the deadlock check reports.

2.4 What it leaves out
----------------------

The model stays under five minutes only at one context, two slots and one
link error. It leaves out the following.

- A second context, which ``model/response_pipeline.m`` covers in the top's
  tables.
- Three slots together with a link error. Three slots without link errors
  were checked in a hand run of 15 minutes (section 4).
- Two link errors in one run. Loss of both the ack-carrying link packet and
  the NAK that follows it is therefore not checked (section 6).
- The core reset. The initialization exchange is in the model but is checked
  only in hand runs with ``CORE_RESETS`` set to 1 (section 4).
- More than one port, lines of several fragments, the command identifier,
  data values, and cycle timing.

3 Response pipeline model
=========================

3.1 Contents
------------

Each rule firing is one cycle of clk_core. A cycle takes at most one outside
event, and the pipeline's own units act in the same cycle. The model follows
release 1.2, which parks a context at its page-fault commit (specification,
section 5.7). The units and tables of the model are given in the following
table.

====================  ============================================================================
Unit or table         Model
====================  ============================================================================
Free list             Per-slot state, lowest free slot first, a slot freed in a cycle is free
                      from the next
Tag table             Context and read or write per slot. The context is also the slot's own
                      copy, which the park reads without a port
Link table            One 1RW RAM. A read returns its data in the next cycle. Delivery reads come
                      first, then the queued append, then an append of the cycle, then the
                      walker
Append queue          One entry, for an append that cannot be written in its own cycle. An
                      allocation that meets a queued append holds off the allocation of the
                      next cycle. Every read is compared with the queue when its data returns
                      and takes the match, which covers the append being written
Head and tail         Registers per context, changed in the cycle of allocation. A line
                      allocated to an empty chain becomes its head at once
Banks                 One flag per slot for the rows of its line, marking stale data, data of
                      another line, or the line's own data
Port commit stream    One packet at a time. Its chunk, then the commit one cycle later. A chunk
                      is written only into a read line in the sent state. A packet with a bad CRC
                      names a read line in flight, writes its chunk and is discarded. A fault
                      pair commits page faults for two lines of two contexts in one cycle, as
                      the two commit channels can
Park                  A page-fault commit makes the slot faulted, sets its notice flag, and
                      parks the context and sets its refault flag at the same edge
Delivery              While a notice flag is set, picks notices only. Otherwise picks any
                      context whose head is done and that is not being walked. Picks nothing in
                      the cycle after a take. A read line takes two beats and a write line one,
                      and the slot is freed after the last beat. The next head comes from a link
                      table read. A notice is taken behind a line in delivery
Engine                Resumes the context in the cycle after it takes a notice. Holds the read
                      return for any number of cycles while a notice's context has a resume
                      pending or is being walked
Resume                Counted only for a parked context. It sets the resume-pending flag and
                      clears the refault flag, and a park in the same cycle sets the refault
                      flag again
Walker                Starts when a resume is pending, none of the context's lines is queued and
                      no line of it is being delivered. Reads the chain from head to tail on
                      idle link table cycles and requeues held and faulted lines. At the tail
                      the context stays parked if its refault or resume-pending flag is set, if
                      a resume is counted in that cycle, or if a fault parks it in that cycle.
                      A line allocated in the cycle that unparks its context is queued
====================  ============================================================================

The outside events are a line allocation, a line leaving its issue queue
(made held if its context is parked and not being walked), and the header
of a response (read done, write done, page fault, a fault pair, or a packet
with a bad CRC). A line leaving its queue in the cycle of a park sees the
park register as it stood before that edge.

The model keeps a reference flag per context for the park point check. It
is set by every fault park and cleared by a counted resume, as the
specification states the refault rule, and is independent of the flag that
the walker reads.

3.2 Sizes
---------

The sizes of the response pipeline model are given in the following table.

==============  =====  =====================================================
Constant        Value  Note
==============  =====  =====================================================
SLOTS           3      Slots, link table rows and bank rows
CONTEXTS        2      Contexts
CHUNKS          1      Chunk flags per read line, standing for all eight banks
BAD_PACKETS     0      Responses with a bad CRC in one run
==============  =====  =====================================================

3.3 Checks
----------

The properties of the response pipeline model are given in the following
table.

================  ============================================================================
Property          Check
================  ============================================================================
Link pointers     Every link table read, after the bypass, gives the next slot of the chain.
                  An unwritten RAM row is undefined, so using one is an error
Order             The delivered line is the head of its chain
No leak           Every live slot is in exactly one chain or in delivery. The head and tail
                  registers match the chain. No slot is freed while its notice is outstanding
Walker            The walker never stands on a slot outside the chain it walks
Append queue      An append never finds the queue full after the cycle's link table write
Data              A read line is delivered only with its own data in every chunk
Commit            A commit is accepted only for a sent line
Park point        Delivery takes a notice only while its context is parked, or after a walk
                  has queued its line again (interface notes, section 2.3). A fault
                  committed after the last counted resume of its context keeps the context
                  parked
Hold              Every held or faulted line's context is parked. A line leaves its issue
                  queue unheld only when its context has no held or faulted line, or in its
                  own walk
No hang           A parked context has a notice outstanding, a resume in the cycle after its
                  notice, a resume pending, or its walk under way
Deadlock          No reachable state in which nothing changes
================  ============================================================================

The no-hang property names what must come next for a parked context, and
the deadlock check shows that each of these can go on. A walk that ends
with its context still parked is covered again by the no-hang property in
that state.

3.4 What it leaves out
----------------------

The model leaves out the retry queue and retry credits, the tag table read
timing, the crossbar's chunk staging and the delivery's wait for it, the bank
arbiter and read mux, engine back-pressure on data lines, and more than one
port. At most one outside event happens in a cycle, so an allocation and a
commit never fall in the same cycle. A read line takes two beats instead of
four, and its eight chunks are one flag. A line leaves its issue queue in
any order. The walk's settle, check pass and back-off are one wait for the
context's queued lines and its delivery to drain, and its requeue pass is
the walk. With two chunk flags a line the model ran past five minutes.

The model holds no packet with a bad CRC. With one such packet and the fault
notices the run did not finish in five minutes. The bad packet and its data
check were run in the model of commit 4f8ef95 (section 4), and release 1.2
does not change the chunk path. The engine resumes only at the earliest
time, in the cycle after it takes a notice, and holds the read return only
while a notice's context has a resume pending or is being walked. A resume
that comes later, and a hold at other times, were not checked. The RTL's
resume that waits behind an earlier resume of its context is the
resume-pending flag, and one notice flag stands for every fault of its slot
before the notice is taken. A form of the park point check that follows
each notice from its park through a later resume to the end of that walk
did not finish in five minutes, so the check is the reference flag and the
test at the notice's take.

Delivery is one busy register that holds a read line until its last beat
and frees a write line at its take. A notice is taken at once into the
engine and has no beats. The model has no stalled read return, so it leaves
out delivery's two line registers and the order of a notice against a line
that is taken but not started (section 5.5 of the specification). That
order is checked by the testbench run notice_order and by an assertion in
the delivery unit.

4 Runs
======

The command ``make model`` was run on the working tree of release 1.2's
models, with the Debian package rumur newly installed and ``MODEL_BUILD``
at its default under an empty build folder, on the 15-core build machine
beside a layout run of four threads, with four checker threads. It took
144 s in all, generation and compilation included. The results are given
in the following table.

==================  ==========  ===========  ======
Model               States      Rules fired  Time
==================  ==========  ===========  ======
line_protocol       10,368,843  46,813,881   45 s
response_pipeline    4,454,920  15,480,232   92 s
==================  ==========  ===========  ======

The release 1.1 response pipeline model, with one packet with a bad CRC
and the park at the commit without notices, was run the same way on commit
4f8ef95 on the machine shared with other jobs. It found no error in
4,989,707 states and 18,511,684 rules fired, in 113 s.

Larger sizes of the line protocol model were run by hand, with the
constants changed and the same four threads. They are given in the
following table.

==============================================  ================================  ======
Sizes changed                                   Result                            Time
==============================================  ================================  ======
CORE_RESETS 1, LINK_ERRORS 0                    958,881 states, no error          7 s
CORE_RESETS 1                                   20,790,522 states, no error       164 s
SLOTS 3, LINK_ERRORS 0                          82,195,296 states, no error       912 s
==============================================  ================================  ======

5 Counterexamples
=================

The models found the following faults in the rules as first written. The
specification, section 5.4, holds the fixes of M1 and M2, and section 6 lists
the rules that it does not yet state.

M1, a fault during the resume walk
   Context 0 holds lines A and B in two slots. A faults and the context is
   parked. The resume starts the walk, the walker requeues A, A is sent and
   faults again before the walker passes the tail. The walker passes the
   tail and unparks the context while A is faulted. The engine's resume for
   the second fault finds the context unparked and has no effect, B and the
   next command wait behind A, and the pool stays full. Fix: a line that
   faults during the walk, or a resume marked during it, keeps the context
   parked when the walk ends, and a marked resume starts a new walk.
   Release 1.2 states the first half as the refault flag (M4). The
   first version of the line protocol model found this as a deadlock. With
   the fix removed, the final model reports it after 18,933 states through
   the order check, when B leaves the issue queue behind the faulted A.

M2, an allocation in the cycle that ends the walk
   Context 0 holds one faulted line in slot 0 and is resumed. In the cycle
   in which the walker stands on slot 0, which is the tail, a new line of
   context 0 takes slot 1. The context is still parked, so slot 1 is made
   held. The walker compares its position with the tail register, which
   still names slot 0, ends the walk and unparks the context. Slot 1 stays
   held with no walk to requeue it. Fix: a line allocated in the cycle in
   which its context is unparked is queued as usual. The first version of
   the response pipeline model found this as a deadlock after 3,756,344
   states, and the model of commit 4f8ef95 finds it after 745,713 states
   with the fix removed.

M3, the tail delivered in the cycle of an allocation
   Context 1 holds one done write line in slot 0. In one cycle the delivery
   takes slot 0, which is also the tail, and a new line of context 1 takes
   slot 1. The allocation sees a non-empty chain and queues the append from
   slot 0 to slot 1. A delivery that empties the chain because its line was
   the tail loses slot 1, which is then in no chain. Fix: a delivery that
   takes the tail in the cycle of an allocation to the same context reads
   the next head like any other delivery, and the append bypass answers
   with the new slot. This rule was written into the model before its first
   run, and removing it fails after 2,434 states (section 7).

M4, a fault in the cycle of the counted resume
   Context 0 holds read lines A in slot 0 and B in slot 2, and context 1
   holds a line in slot 1. A is sent in cycle 4 and its page fault commits
   in cycle 6, which parks context 0. B leaves its issue queue unheld in
   cycle 6, before that edge. Delivery takes A's notice in cycle 7. In
   cycle 8 the engine's resume for A is counted and B's page fault commits.
   The engine holds B's notice while the walk runs. The walk starts in
   cycle 9, queues A again in cycle 10, and reaches B, the tail, in cycle
   11, where it queues B again and ends. Delivery takes B's notice in the
   same cycle. With release 1.1's flag, set only by a fault during the walk
   and cleared at its end, context 0 is unparked in cycle 11 although B's
   fault came after the last counted resume, and B is sent again before the
   engine has handled its notice. Fix: the refault flag of the
   specification, section 5.4, set by every park and cleared by a counted
   resume, with the park winning in one cycle. The model with release 1.1's
   flag fails after 14,176 states on the park point check.

The order check first failed on a retried line. Context 0 is being walked,
and an older line is held and not yet reached by the walker, when a younger
line that was sent before the fault is answered retry and is sent again from
the retry queue. The specification, section 5.6, lets a retry overtake, so
the order check was limited to the issue queue.

The testbench scenario for each counterexample, found or shown by a seeded
fault, is given in the following table.

=============================================================  ========================
Counterexample                                                 Testbench scenario
=============================================================  ========================
Link table read overtakes a queued append                      R1
Resume behind a full pool with a faulted head                  R2
Retry credit lost on an otherwise idle port                    R5 and C1
Old line still held by the host at link up                     C2
Walker follows a freed slot into another chain                 C3
Pull after the write completed                                 C4
Held retried line sent without a retry credit                  C5
Younger line sent before the faulted line after a resume       C6
Fault during the resume walk                                   M1
Allocation in the cycle that ends the walk                     M2
Tail delivered in the cycle of an allocation                   M3
Fault in the cycle of the counted resume                       M4
=============================================================  ========================

6 Decisions
===========

The model writer had to decide the following, where the specification does
not say. Each is a rule of the models.

- A delivery that takes the tail line in the cycle of an allocation to the
  same context reads the next head through the bypass (M3).
- A page-fault commit and a counted resume of one context in one cycle
  leave the refault flag set (M4).
- A resume counted in the cycle in which the walk ends keeps the context
  parked, as the walker of release 1.1 does. Without it the resume-pending
  flag would stay set on an unparked context.
- A line that is allocated or leaves its issue queue in the cycle of a park
  sees the park register as it stood before that edge. The interface notes,
  section 2.3, count their bounds from the edge.
- A notice is taken behind a line in delivery, and while any notice flag is
  set, delivery takes no data line. The notice therefore finds its slot
  live, and its context from the slot.
- The append queue has one entry, and an append is written at once when
  the link table port is free. The model takes the hold-off of the
  specification, section 8, and a delivery pick that offers nothing in the
  cycle after a take, and asserts that no append finds the queue full.
- The link table bypass is compared when the read data returns, against the
  queued append, including one being written in that cycle. A
  comparison in the cycle of the read address would miss an append queued
  in that same cycle.
- The walk starts only when no line of the context is being returned on the
  read return, so that the line is not freed during the walk.
- The port applies the link field of a response before its commit, so the
  ack frees the replay entry and drops a pull that is not yet presented. The
  line protocol model holds a commit only while a pull for its slot is
  presented or outstanding. The specification's four-entry commit queue,
  which holds every commit but a read's done, is not modelled.
- The block takes the initial grant of the init acknowledge as available
  credits and its counts as the base for later differences.
- The host's link packet every 256 idle cycles is modelled as one repeat
  after each packet to the block that was lost or corrupted. A repeat of
  counts that the block has already seen changes nothing.

Two link errors in one run were not checked. With both the block's
ack-carrying link packet and the NAK that follows lost, a block that sends
only one NAK until the expected packet arrives drops the host's replayed
duplicates without a new ack. The host's replay buffer then stays full
unless the block has a request to carry the ack. The specification
(section 7.5) therefore makes a dropped duplicate send the current ack
again. The models do not hold that rule. The testbench scenario
lost_ack_and_nak covers it, and fails on the port without it.

7 Seeded faults
===============

Each model was run with deliberate faults, one at a time, in copies outside
the repository, to see that its checks fail. The faults of the response
pipeline model in the table were run on the model of commit 4f8ef95, except
the last row, which was run on release 1.2's model. The faults, Rumur's
reports and the states searched up to the report are given in the
following table.

==================  ======================================================  =================================================  ==========
Model               Fault                                                   Rumur report                                       States
==================  ======================================================  =================================================  ==========
line_protocol       Retry-pending bit cleared when a line is made held      Assertion failed: retried line sent without a      50,056
                                                                            retry credit
line_protocol       Walker queues a retry-pending line on the issue queue   invariant "a retry-pending line waits for a        3,446
                                                                            retry credit" failed
line_protocol       No link field repeat after a corrupted packet           deadlock                                           114,463
line_protocol       Commit not held while a pull is outstanding             Assertion failed: pull data for a line the         42,171
                                                                            engine has released
line_protocol       Walk starts while lines of the context are queued       Assertion failed: line sent ahead of an older      2,233
                                                                            line of its context
line_protocol       Context unparked at the end of every walk               Assertion failed: line sent ahead of an older      18,933
                                                                            line of its context
line_protocol       Lines queued by the walker made held again              Assertion failed: line sent ahead of an older      894
                                                                            line of its context
line_protocol       Resume waits behind a pending command                   deadlock                                           2,022
line_protocol       Host keeps its held requests at an init                 Assertion failed: link up while the host holds     1,934
                    (CORE_RESETS 1)                                         an old line
response_pipeline   No append bypass                                        read of undefined value in read.data               2,139
response_pipeline   Delivery allowed while the context is walked            Assertion failed: walker left its context chain    3,500
response_pipeline   Tail delivery empties the chain despite an allocation   read of undefined value in context_state[x].head   2,434
                                                                            within property "head and tail registers match
                                                                            the chain"
response_pipeline   Line allocated while unparking is made held             deadlock                                           745,713
response_pipeline   Context unparked at the end of every walk               deadlock                                           71,830
response_pipeline   Delivery takes a line in the cycle after a take         Assertion failed: append queue overrun             47,953
response_pipeline   No allocation hold-off (SLOTS 4)                        Assertion failed: append queue overrun             251,417
response_pipeline   Release 1.1's refault flag with the park at the         invariant "a fault after the last counted resume   14,176
                    commit                                                  keeps its context parked" failed
==================  ======================================================  =================================================  ==========

The traces behind the seeded faults are the cases of section 5. Without the
commit hold, for example, a write is sent, the host's link packet with its
ack is corrupted, the port replays on its ack timeout and presents the pull,
the host answers done, the line is delivered and freed, and the engine is
then asked for the pull's data. Without the bypass, a delivery takes the
next head from a link table row whose append is still queued. Without the
hold-off, the model at three slots finds no error (4,989,899 states,
111 s), because the overrun needs an allocation in three cycles in a row
beside two delivery reads. At four slots it fails. An append is queued
behind a delivery read, the next allocation is queued in the cycle that
writes it, and the allocation after that meets a second delivery read.

Two more faults were run on release 1.2's model and were not found. With
the refault flag cleared at the walk's start instead of at the counted
resume, the model found no error in 5,298,740 states (143 s), and without
the resume counted in the walk's last cycle it found no error in 10,100,840
states (273 s). Both were run before the park point check had its
reference flag. A seeded park at the notice's take, as in release
1.1, was not run.
