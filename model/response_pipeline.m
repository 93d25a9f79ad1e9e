-- ----------------------------------------------------------------------------
-- response_pipeline.m  Response and delivery pipeline of the top, by cycle
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

const
  SLOTS        : 3;
  CONTEXTS     : 2;
  CHUNKS       : 1;
  BAD_PACKETS  : 0;

type
  slot_t    : 0..SLOTS-1;
  context_t : 0..CONTEXTS-1;
  chunk_t   : 0..CHUNKS-1;
  length_t  : 0..SLOTS;
  take_t    : 0..SLOTS;

  line_state_t : enum { FREE, QUEUED, SENT, HELD, FAULTED, DONE, DELIVERING };
  chunk_state_t: enum { STALE, FOREIGN, OWN };
  event_t      : enum { E_IDLE, E_ALLOCATE, E_ISSUE, E_READ_DONE, E_WRITE_DONE, E_FAULT, E_FAULT_PAIR,
                        E_BAD };
  owner_t      : enum { DELIVERY, WALKER };

  -- chunk k of slot s stands for row s of bank k
  line_t: record
    state   : line_state_t;
    context : context_t;
    write   : boolean;
    chunk   : array [chunk_t] of chunk_state_t;
    notice  : boolean;
  end;

  append_t: record
    address : slot_t;
    next    : slot_t;
  end;

  -- The chain array is the reference order that the head and tail
  -- registers and the link table must reproduce.
  context_state_t: record
    nonempty       : boolean;
    head           : slot_t;
    tail           : slot_t;
    head_pending   : boolean;
    parked         : boolean;
    resume_pending : boolean;
    refault        : boolean;
    fault_after_resume : boolean;
    length         : length_t;
    chain          : array [0..SLOTS-1] of slot_t;
  end;

  walker_t: record
    active       : boolean;
    context      : context_t;
    position     : slot_t;
    read_pending : boolean;
  end;

  read_t: record
    valid   : boolean;
    owner   : owner_t;
    context : context_t;
    address : slot_t;
    data    : slot_t;
  end;

  delivery_t: record
    busy       : boolean;
    slot       : slot_t;
    beats_left : 0..2;
  end;

  stream_t: record
    active    : boolean;
    slot      : slot_t;
    good      : boolean;
    data      : boolean;
    fault     : boolean;
    pair      : boolean;
    second    : slot_t;
    chunks    : 0..CHUNKS;
  end;

var
  line          : array [slot_t] of line_t;
  link          : array [slot_t] of slot_t;
  append        : record valid: boolean; entry: append_t; end;
  context_state : array [context_t] of context_state_t;
  walker        : walker_t;
  read          : read_t;
  delivery      : delivery_t;
  stream        : stream_t;
  bad_left      : 0..BAD_PACKETS;

  -- the engine's resume, in the cycle after it takes a notice
  resume        : record valid: boolean; context: context_t; end;

  -- the delivery took a line, and an allocation met a queued append, in
  -- the cycle before
  delivery_took   : boolean;
  allocation_held : boolean;

-- ============================================================================
-- Reference chains
-- ============================================================================

function chain_successor(c: context_t; s: slot_t): slot_t;
begin
  for i: 0..SLOTS-2 do
    if i + 1 < context_state[c].length then
      if context_state[c].chain[i] = s then
        return context_state[c].chain[i + 1];
      end;
    end;
  end;
  error "no successor in the reference chain";
end;

function in_chain(c: context_t; s: slot_t): boolean;
begin
  return exists i: 0..SLOTS-1 do i < context_state[c].length & context_state[c].chain[i] = s end;
end;

procedure chain_pop(c: context_t);
begin
  for i: 0..SLOTS-2 do
    if i + 1 < context_state[c].length then
      context_state[c].chain[i] := context_state[c].chain[i + 1];
    end;
  end;
  context_state[c].length := context_state[c].length - 1;
  undefine context_state[c].chain[context_state[c].length];
end;

-- ============================================================================
-- Link table read with the append bypass
-- ============================================================================

-- A read returns on the cycle after its address was taken. The queued
-- append, the one being written included, wins over the RAM data.
function link_read(address: slot_t): slot_t;
begin
  if append.valid & append.entry.address = address then
    return append.entry.next;
  end;
  return read.data;
end;

procedure ram_read(owner: owner_t; c: context_t; address: slot_t);
begin
  read.valid := true;
  read.owner := owner;
  read.context := c;
  read.address := address;
  if isundefined(link[address]) then
    undefine read.data;
  else
    read.data := link[address];
  end;
end;

-- ============================================================================
-- Conditions and slot release
-- ============================================================================

function deliverable(c: context_t): boolean;
begin
  return context_state[c].nonempty & !context_state[c].head_pending &
         line[context_state[c].head].state = DONE &
         !(walker.active & walker.context = c);
end;

function notice_outstanding(): boolean;
begin
  return exists s: slot_t do line[s].notice end;
end;

-- From the park of a fault until its notice is taken, the delivery pick
-- offers notices only. It offers nothing in the cycle after a take.
function can_take(): boolean;
begin
  return !delivery.busy & !delivery_took & !notice_outstanding() &
         exists x: context_t do deliverable(x) end;
end;

-- A notice is taken behind any line in delivery
function can_take_notice(s: slot_t): boolean;
begin
  return !delivery_took & line[s].notice;
end;

-- The engine holds the read return only while a notice's context has a
-- resume pending or a walk under way.
function engine_can_hold(): boolean;
begin
  return exists s: slot_t do
    line[s].notice &
    (context_state[line[s].context].resume_pending |
      (walker.active & walker.context = line[s].context))
  end;
end;

function take_allowed(take: take_t): boolean;
var
  s: slot_t;
begin
  if notice_outstanding() then
    if take = SLOTS then
      return engine_can_hold() | !exists n: slot_t do can_take_notice(n) end;
    end;
    s := take;
    return can_take_notice(s);
  end;
  if !can_take() then
    return take = SLOTS;
  end;
  if take = SLOTS then
    return false;
  end;
  s := take;
  if line[s].state = FREE then
    return false;
  end;
  if !deliverable(line[s].context) then
    return false;
  end;
  return context_state[line[s].context].head = s;
end;

-- a held or faulted line stops its context until the context is walked
function context_stopped(x: context_t): boolean;
begin
  return exists s: slot_t do
    line[s].state != FREE & line[s].state != DELIVERING & line[s].context = x &
    (line[s].state = HELD | line[s].state = FAULTED)
  end;
end;

function second_slot(a: slot_t; w: boolean): slot_t;
begin
  if w then
    return (a + 2) % SLOTS;
  end;
  return (a + 1) % SLOTS;
end;

function queued_lines(c: context_t): boolean;
begin
  return exists s: slot_t do line[s].state = QUEUED & line[s].context = c end;
end;

function free_slot_exists(): boolean;
begin
  return exists s: slot_t do line[s].state = FREE end;
end;

procedure free_line(s: slot_t);
begin
  if !isundefined(line[s].notice) then
    assert !line[s].notice "slot freed with its fault notice outstanding";
  end;
  line[s].state := FREE;
  line[s].notice := false;
  undefine line[s].context;
  undefine line[s].write;
  undefine line[s].chunk;
end;

-- The slot's own copy of its context gives the context at the edge that
-- makes the slot faulted, so the park needs no read.
procedure fault_park(s: slot_t);
var
  x: context_t;
begin
  assert line[s].state = SENT "fault commit for a slot that is not sent";
  x := line[s].context;
  line[s].state := FAULTED;
  line[s].notice := true;
  context_state[x].parked := true;
  context_state[x].refault := true;
  context_state[x].fault_after_resume := true;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "reset"
begin
  for s: slot_t do
    free_line(s);
  end;
  undefine link;
  append.valid := false;
  undefine append.entry;
  for c: context_t do
    context_state[c].nonempty := false;
    undefine context_state[c].head;
    undefine context_state[c].tail;
    context_state[c].head_pending := false;
    context_state[c].parked := false;
    context_state[c].resume_pending := false;
    context_state[c].refault := false;
    context_state[c].fault_after_resume := false;
    context_state[c].length := 0;
    undefine context_state[c].chain;
  end;
  walker.active := false;
  undefine walker.context;
  undefine walker.position;
  undefine walker.read_pending;
  undefine read;
  read.valid := false;
  delivery.busy := false;
  undefine delivery.slot;
  undefine delivery.beats_left;
  stream.active := false;
  undefine stream;
  stream.active := false;
  bad_left := BAD_PACKETS;
  resume.valid := false;
  undefine resume.context;
  delivery_took := false;
  allocation_held := false;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

-- Each rule firing is one cycle of clk_core. The cycle takes at most one
-- outside event: a line allocation, a line leaving its issue queue, or the
-- header of a response on the port. The delivery pick, the link table port,
-- the walker, the port's commit stream and the engine's resume run on their
-- own in the same cycle. Decisions use the registers as they stood at the start
-- of the cycle, except that link table data returning in the cycle is used
-- by its owner at once. A fault pair stands for page faults on both commit
-- channels in one cycle.
ruleset event: event_t; a: slot_t; c: context_t; w: boolean; take: take_t do
  rule "cycle"
    -- canonical parameters for events that do not use them
    (event = E_IDLE | event = E_ALLOCATE -> a = 0) &
    (event != E_ALLOCATE -> c = 0) &
    (event != E_ALLOCATE & event != E_FAULT_PAIR -> w = false) &

    -- event enables
    (event = E_ALLOCATE -> free_slot_exists() & !allocation_held) &
    (event = E_ISSUE -> line[a].state = QUEUED) &
    (event = E_READ_DONE | event = E_WRITE_DONE | event = E_FAULT | event = E_FAULT_PAIR | event = E_BAD ->
     !stream.active) &
    (event = E_READ_DONE -> line[a].state = SENT & !line[a].write) &
    (event = E_WRITE_DONE -> line[a].state = SENT & line[a].write) &
    (event = E_FAULT -> line[a].state = SENT) &
    (event = E_FAULT_PAIR -> second_slot(a, w) != a & line[a].state = SENT &
                              line[second_slot(a, w)].state = SENT &
                              line[a].context != line[second_slot(a, w)].context) &
    (event = E_BAD -> bad_left > 0 & line[a].state = SENT & !line[a].write) &

    -- the delivery takes a notice, or the head of a context that can go
    take_allowed(take)
  ==>
  var
    start_delivery       : boolean;
    take_notice          : boolean;
    delivery_read        : boolean;
    delivered            : slot_t;
    pick                 : context_t;
    noticed              : context_t;
    allocate_context     : boolean;
    new_slot             : slot_t;
    found                : boolean;
    ram_busy             : boolean;
    next                 : slot_t;
    walk_context         : context_t;
    old_tail             : slot_t;
    old_nonempty         : boolean;
    appending            : boolean;
    old_parked           : boolean;
    old_append           : boolean;
    stream_was_active    : boolean;
    commit               : boolean;
    old_delivery_busy    : boolean;
    old_delivery_context : context_t;
    unparked_context     : boolean;
    issue_held           : boolean;
    issue_stopped        : boolean;
    resume_accepted      : boolean;
    resume_again         : boolean;
  begin
    unparked_context := false;
    resume_again := false;
    start_delivery := false;
    take_notice := false;
    if take < SLOTS then
      delivered := take;
      if line[delivered].notice then
        take_notice := true;
        noticed := line[delivered].context;
      else
        start_delivery := true;
        pick := line[delivered].context;
      end;
    end;
    old_append := append.valid;
    old_delivery_busy := delivery.busy;
    if delivery.busy then
      old_delivery_context := line[delivery.slot].context;
    end;
    stream_was_active := stream.active;
    allocate_context := event = E_ALLOCATE;
    appending := false;
    if allocate_context then
      old_nonempty := context_state[c].nonempty;
      if old_nonempty then
        old_tail := context_state[c].tail;
        appending := true;
      end;
      old_parked := context_state[c].parked;
    end;

    -- a line leaves its issue queue held when its context is parked and
    -- not being walked
    issue_held := false;
    issue_stopped := false;
    if event = E_ISSUE then
      issue_held := context_state[line[a].context].parked &
                    !(walker.active & walker.context = line[a].context);
      issue_stopped := context_stopped(line[a].context) &
                       !(walker.active & walker.context = line[a].context);
    end;

    -- a resume counts only for a parked context
    resume_accepted := resume.valid & context_state[resume.context].parked;

    -- A notice finds its context parked, unless a walk has already queued
    -- its line again.
    if take_notice then
      assert context_state[noticed].parked | line[delivered].state != FAULTED
             "fault notice taken before its park";
      line[delivered].notice := false;
    end;

    -- read data from last cycle
    if read.valid then
      next := link_read(read.address);
      if read.owner = DELIVERY then
        assert context_state[read.context].length > 0 &
               next = context_state[read.context].chain[0] "stale link pointer taken as the next head";
        context_state[read.context].head := next;
        context_state[read.context].head_pending := false;
      else
        assert next = chain_successor(read.context, read.address) "stale link pointer taken by the walker";
        walker.position := next;
        walker.read_pending := false;
      end;
      read.valid := false;
      undefine read.owner;
      undefine read.context;
      undefine read.address;
      undefine read.data;
    end;

    -- delivery beats, slot freed after the last one
    delivery_read := false;
    if delivery.busy then
      assert !start_delivery "delivery took a line while busy";
      delivery.beats_left := delivery.beats_left - 1;
      if delivery.beats_left = 0 then
        free_line(delivery.slot);
        delivery.busy := false;
        undefine delivery.slot;
        undefine delivery.beats_left;
      end;
    end;
    if start_delivery then
      assert context_state[pick].chain[0] = delivered "delivery out of chain order";
      if !line[delivered].write then
        assert forall k: chunk_t do line[delivered].chunk[k] = OWN end "read line delivered with data of another line";
      end;
      chain_pop(pick);

      -- a delivery that takes the tail in the cycle of an append to the same
      -- context reads the new head through the bypass
      if context_state[pick].tail = delivered & !(allocate_context & c = pick) then
        context_state[pick].nonempty := false;
        undefine context_state[pick].head;
        undefine context_state[pick].tail;
      else
        delivery_read := true;
        context_state[pick].head_pending := true;
        ram_read(DELIVERY, pick, delivered);
      end;

      if line[delivered].write then
        free_line(delivered);
      else
        line[delivered].state := DELIVERING;
        undefine line[delivered].chunk;
        delivery.busy := true;
        delivery.slot := delivered;
        delivery.beats_left := 1;
      end;
    end;

    -- link table port: delivery read, else the queued append, else an
    -- append of this cycle, else the walker
    ram_busy := delivery_read;
    if !ram_busy & old_append then
      ram_busy := true;
      link[append.entry.address] := append.entry.next;
      append.valid := false;
      undefine append.entry;
    end;

    -- resume walker
    if walker.active & !walker.read_pending then
      walk_context := walker.context;
      assert in_chain(walk_context, walker.position) "walker left its context chain";
      if line[walker.position].state = HELD | line[walker.position].state = FAULTED then
        line[walker.position].state := QUEUED;
      end;
      if walker.position = context_state[walk_context].tail then
        walker.active := false;
        undefine walker.context;
        undefine walker.position;
        undefine walker.read_pending;

        -- A resume accepted in this cycle keeps the context parked, and a
        -- fault park of this cycle, further down, wins over the unpark.
        resume_again := resume_accepted & resume.context = walk_context;
        context_state[walk_context].parked := context_state[walk_context].refault |
                                              context_state[walk_context].resume_pending |
                                              resume_again;
        unparked_context := !context_state[walk_context].parked;
      elsif !ram_busy & !appending then
        ram_busy := true;
        walker.read_pending := true;
        ram_read(WALKER, walk_context, walker.position);
      end;
    elsif !walker.active then
      found := false;
      for x: context_t do
        if !found & context_state[x].parked & context_state[x].resume_pending & !queued_lines(x) &
           !context_state[x].head_pending & !(start_delivery & pick = x) &
           !(old_delivery_busy & old_delivery_context = x) then
          found := true;
          context_state[x].resume_pending := false;
          if context_state[x].nonempty then
            walker.active := true;
            walker.context := x;
            walker.position := context_state[x].head;
            walker.read_pending := false;
          else
            resume_again := resume_accepted & resume.context = x;
            context_state[x].parked := context_state[x].refault | resume_again;
            unparked_context := !context_state[x].parked;
            walk_context := x;
          end;
        end;
      end;
    end;

    -- accepted resume, ahead of a park in the same cycle
    if resume_accepted then
      context_state[resume.context].resume_pending := true;
      context_state[resume.context].refault := false;
      context_state[resume.context].fault_after_resume := false;
    end;
    resume.valid := false;
    undefine resume.context;

    -- port commit stream: one chunk or the commit per cycle
    if stream_was_active then
      commit := false;
      if stream.data & stream.chunks < CHUNKS then
        if line[stream.slot].state = SENT & !line[stream.slot].write then
          if stream.good then
            line[stream.slot].chunk[stream.chunks] := OWN;
          else
            line[stream.slot].chunk[stream.chunks] := FOREIGN;
          end;
        end;
        stream.chunks := stream.chunks + 1;
      else
        commit := stream.good;
        if commit then
          assert line[stream.slot].state = SENT "commit for a slot that is not sent";
          if stream.fault then
            fault_park(stream.slot);
            if stream.pair then
              fault_park(stream.second);
            end;
          else
            line[stream.slot].state := DONE;
          end;
        end;
        undefine stream;
        stream.active := false;
      end;
    end;

    -- outside event
    switch event
    case E_ALLOCATE:
      found := false;
      for s: slot_t do
        if !found & line[s].state = FREE then
          found := true;
          new_slot := s;
        end;
      end;
      -- the old next pointer of a reused slot is never read again
      undefine link[new_slot];
      line[new_slot].context := c;
      line[new_slot].write := w;
      if !w then
        for k: chunk_t do
          line[new_slot].chunk[k] := STALE;
        end;
      end;
      -- a line allocated in the cycle that unparks its context is queued
      if old_parked & !(unparked_context & c = walk_context) then
        line[new_slot].state := HELD;
      else
        line[new_slot].state := QUEUED;
      end;
      -- the append is written at once when the link table port is free,
      -- else queued
      if old_nonempty then
        if ram_busy then
          assert !append.valid "append queue overrun";
          append.valid := true;
          append.entry.address := old_tail;
          append.entry.next := new_slot;
        else
          link[old_tail] := new_slot;
        end;
        context_state[c].tail := new_slot;
        context_state[c].nonempty := true;
      else
        context_state[c].nonempty := true;
        context_state[c].head := new_slot;
        context_state[c].tail := new_slot;
      end;
      context_state[c].chain[context_state[c].length] := new_slot;
      context_state[c].length := context_state[c].length + 1;

    case E_ISSUE:
      assert issue_held | !issue_stopped "line left its issue queue unheld while its context is stopped";
      if issue_held then
        line[a].state := HELD;
      else
        line[a].state := SENT;
      end;

    case E_READ_DONE, E_WRITE_DONE, E_FAULT, E_FAULT_PAIR, E_BAD:
      stream.active := true;
      stream.slot := a;
      stream.good := event != E_BAD;
      stream.data := event = E_READ_DONE | event = E_BAD;
      stream.fault := event = E_FAULT | event = E_FAULT_PAIR;
      stream.pair := event = E_FAULT_PAIR;
      if event = E_FAULT_PAIR then
        stream.second := second_slot(a, w);
      end;
      stream.chunks := 0;
      if event = E_BAD then
        bad_left := bad_left - 1;
      end;

    else
    end;

    -- the engine resumes at the earliest, in the next cycle
    if take_notice then
      resume.valid := true;
      resume.context := noticed;
    end;

    delivery_took := start_delivery | take_notice;
    allocation_held := allocate_context & old_append;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "every live slot is in one chain or in delivery"
  forall s: slot_t do
    line[s].state = FREE |
    (line[s].state = DELIVERING & delivery.busy & delivery.slot = s) |
    (line[s].state != DELIVERING & in_chain(line[s].context, s) &
     forall x: context_t do x = line[s].context | !in_chain(x, s) end)
  end;

invariant "head and tail registers match the chain"
  forall x: context_t do
    context_state[x].nonempty = (context_state[x].length > 0) &
    (!context_state[x].nonempty | context_state[x].head_pending |
       (context_state[x].length > 0 & context_state[x].head = context_state[x].chain[0])) &
    (!context_state[x].nonempty | context_state[x].length = 0 |
       context_state[x].tail = context_state[x].chain[context_state[x].length - 1])
  end;

invariant "a held or faulted line's context is parked"
  forall s: slot_t do
    (line[s].state != HELD & line[s].state != FAULTED) | context_state[line[s].context].parked
  end;

-- The reference flag follows the specification's rule, apart from the
-- refault flag that the walker reads.
invariant "a fault after the last counted resume keeps its context parked"
  forall x: context_t do
    !context_state[x].fault_after_resume | context_state[x].parked
  end;

invariant "a parked context has a notice, a resume or its walk to come"
  forall x: context_t do
    !context_state[x].parked | (resume.valid & resume.context = x) | context_state[x].resume_pending |
    (walker.active & walker.context = x) |
    exists s: slot_t do line[s].notice & line[s].context = x end
  end;
