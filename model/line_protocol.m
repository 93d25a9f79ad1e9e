-- ----------------------------------------------------------------------------
-- line_protocol.m  Line and link protocol of engine, top, port and host
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

const
  SLOTS         : 2;
  CONTEXTS      : 1;
  SEQUENCES     : 4;
  REPLAY_DEPTH  : 2;
  HOST_CREDITS  : 2;
  COUNT_MODULUS : 4;
  PULL_DEPTH    : 2;
  LINK_ERRORS   : 1;
  CORE_RESETS   : 0;
  WRITES        : 1;

type
  slot_t       : 0..SLOTS-1;
  context_t    : 0..CONTEXTS-1;
  sequence_t   : 0..SEQUENCES-1;
  count_t      : 0..COUNT_MODULUS-1;
  depth_t      : 0..REPLAY_DEPTH;
  chain_t      : 0..SLOTS;
  credit_t     : 0..HOST_CREDITS;
  retry_t      : 0..SLOTS;

  line_state_t : enum { FREE, QUEUED, SENT, RETRY_WAIT, HELD, FAULTED, DONE };
  status_t     : enum { ST_DONE, ST_RETRY, ST_FAULT };
  kind_t       : enum { P_REQUEST, P_RESPONSE, P_LINK, P_INIT, P_INIT_ACK };
  outcome_t    : enum { DELIVERED, CORRUPTED, LOST };

  packet_t: record
    kind          : kind_t;
    sequence      : sequence_t;
    slot          : slot_t;
    status        : status_t;
    ack           : sequence_t;
    nak           : boolean;
    credits       : count_t;
    retry_credits : count_t;
  end;

  line_t: record
    state         : line_state_t;
    context       : context_t;
    write         : boolean;
    retry_pending : boolean;
  end;

  context_state_t: record
    parked        : boolean;
    resume_marked : boolean;
    walking       : boolean;
    walk_position : chain_t;
    refaulted     : boolean;
    length        : chain_t;
    chain         : array [0..SLOTS-1] of slot_t;
  end;

  queue_t: record
    count : chain_t;
    entry : array [0..SLOTS-1] of slot_t;
  end;

  replay_entry_t: record
    slot       : slot_t;
    write      : boolean;
    data       : boolean;
    pulling    : boolean;
  end;

  pull_t: record
    slot       : slot_t;
  end;

  commit_t: record
    slot       : slot_t;
    status     : status_t;
  end;

  port_t: record
    up            : boolean;
    credits       : credit_t;
    credits_seen  : count_t;
    retry_seen    : count_t;
    next_sequence : sequence_t;
    replay_count  : depth_t;
    resend        : depth_t;
    replay        : array [0..REPLAY_DEPTH-1] of replay_entry_t;
    expect        : sequence_t;
    nak_sent      : boolean;
    nak_due       : boolean;
    ack_due       : boolean;
    pull_count    : 0..PULL_DEPTH;
    pull          : array [0..PULL_DEPTH-1] of pull_t;
    held_count    : 0..PULL_DEPTH;
    held          : array [0..PULL_DEPTH-1] of commit_t;
    timeout_armed : boolean;
  end;

  host_entry_t: record
    slot       : slot_t;
    status     : status_t;
  end;

  host_t: record
    holds           : array [slot_t] of boolean;
    expect          : sequence_t;
    nak_sent        : boolean;
    nak_due         : boolean;
    ack_due         : boolean;
    field_due       : boolean;
    next_sequence   : sequence_t;
    replay_count    : depth_t;
    resend          : depth_t;
    replay          : array [0..REPLAY_DEPTH-1] of host_entry_t;
    credits         : count_t;
    retry_credits   : count_t;
    retry_owed      : retry_t;
    init_ack_due    : boolean;
    timeout_armed   : boolean;
    -- ghost counts for the retry credit check
    retry_unused    : retry_t;
    retried         : array [slot_t] of boolean;
  end;

  command_t: record
    valid   : boolean;
    context : context_t;
    write   : boolean;
  end;

var
  line          : array [slot_t] of line_t;
  context_state : array [context_t] of context_state_t;
  issue_queue   : queue_t;
  retry_queue   : queue_t;
  retry_credits : retry_t;
  command       : command_t;
  port          : port_t;
  host          : host_t;
  errors_left   : 0..LINK_ERRORS;
  resets_left   : 0..CORE_RESETS;

-- ============================================================================
-- Modular arithmetic
-- ============================================================================

function sequence_add(a: sequence_t; b: 0..SEQUENCES): sequence_t;
begin
  return (a + b) % SEQUENCES;
end;

function sequence_distance(first: sequence_t; last: sequence_t): sequence_t;
begin
  return (last + SEQUENCES - first) % SEQUENCES;
end;

function count_distance(first: count_t; last: count_t): count_t;
begin
  return (last + COUNT_MODULUS - first) % COUNT_MODULUS;
end;

-- Sequence numbers and cumulative counts are only compared, added and
-- subtracted modulo their range, so each family is rotated to keep the
-- host's own counter at zero. States that differ only by a constant offset
-- of a counter family then fold into one.
procedure normalize();
var
  request_shift  : sequence_t;
  response_shift : sequence_t;
  credit_shift   : count_t;
  retry_shift    : count_t;
begin
  request_shift := host.expect;
  response_shift := host.next_sequence;
  credit_shift := host.credits;
  retry_shift := host.retry_credits;
  host.expect := 0;
  host.next_sequence := 0;
  host.credits := 0;
  host.retry_credits := 0;
  if port.up then
    port.next_sequence := sequence_distance(request_shift, port.next_sequence);
    port.expect := sequence_distance(response_shift, port.expect);
    port.credits_seen := count_distance(credit_shift, port.credits_seen);
    port.retry_seen := count_distance(retry_shift, port.retry_seen);
  end;
end;

-- ============================================================================
-- Queues and chains
-- ============================================================================

procedure queue_push(var queue: queue_t; slot: slot_t);
begin
  assert queue.count < SLOTS "queue overflow";
  queue.entry[queue.count] := slot;
  queue.count := queue.count + 1;
end;

procedure queue_pop(var queue: queue_t);
begin
  for i: 0..SLOTS-2 do
    if i + 1 < queue.count then
      queue.entry[i] := queue.entry[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.entry[queue.count];
end;

function queue_holds(queue: queue_t; slot: slot_t): boolean;
begin
  for i: 0..SLOTS-1 do
    if i < queue.count then
      if queue.entry[i] = slot then
        return true;
      end;
    end;
  end;
  return false;
end;

function context_in_queues(c: context_t): boolean;
begin
  for s: slot_t do
    if line[s].state = QUEUED | line[s].state = RETRY_WAIT then
      if line[s].context = c then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Lines of a context go out in chain order after a resume. A line may leave
-- the issue queue only when no older line of its context is held, or
-- faulted and not yet passed by the walker. A retried line may overtake.
function older_line_waiting(s: slot_t): boolean;
var
  c: context_t;
begin
  c := line[s].context;
  for i: 0..SLOTS-1 do
    if i < context_state[c].length then
      if context_state[c].chain[i] = s then
        return false;
      end;
      if line[context_state[c].chain[i]].state = HELD then
        return true;
      end;
      if line[context_state[c].chain[i]].state = FAULTED &
         !(context_state[c].walking & i < context_state[c].walk_position) then
        return true;
      end;
    end;
  end;
  return false;
end;

-- A line at a queue head leaves the queue as held while its context is
-- parked. Lines that the walker queued are sent, so a walked context is
-- excluded.
function held_at_head(s: slot_t): boolean;
begin
  return context_state[line[s].context].parked & !context_state[line[s].context].walking;
end;

-- ============================================================================
-- Top commit
-- ============================================================================

procedure commit_to_top(commit: commit_t);
var
  s: slot_t;
  c: context_t;
begin
  s := commit.slot;
  assert line[s].state = SENT "commit for a slot that is not sent";
  c := line[s].context;
  switch commit.status
  case ST_DONE:
    line[s].state := DONE;
  case ST_RETRY:
    line[s].state := RETRY_WAIT;
    line[s].retry_pending := true;
    queue_push(retry_queue, s);
  case ST_FAULT:
    line[s].state := FAULTED;
    if context_state[c].walking then
      context_state[c].refaulted := true;
    end;
    context_state[c].parked := true;
  end;
end;

-- ============================================================================
-- Port link layer
-- ============================================================================

function port_base(): sequence_t;
begin
  return (port.next_sequence + SEQUENCES - port.replay_count) % SEQUENCES;
end;

function pull_outstanding(s: slot_t): boolean;
begin
  for i: 0..PULL_DEPTH-1 do
    if i < port.pull_count then
      if port.pull[i].slot = s then
        return true;
      end;
    end;
  end;
  return false;
end;

function port_can_take(): boolean;
begin
  return port.up & port.credits > 0 & port.replay_count < REPLAY_DEPTH;
end;

procedure port_take(s: slot_t);
var
  entry: replay_entry_t;
begin
  line[s].state := SENT;
  line[s].retry_pending := false;
  entry.slot := s;
  entry.write := line[s].write;
  entry.data := false;
  entry.pulling := false;
  port.replay[port.replay_count] := entry;
  port.replay_count := port.replay_count + 1;
  port.next_sequence := sequence_add(port.next_sequence, 1);
  port.credits := port.credits - 1;
end;

procedure port_acknowledged(ack: sequence_t);
var
  freed: sequence_t;
begin
  freed := sequence_distance(port_base(), ack);
  if freed <= port.replay_count then
    for n: 1..REPLAY_DEPTH do
      if n <= freed then
        for i: 0..REPLAY_DEPTH-2 do
          if i + 1 < port.replay_count then
            port.replay[i] := port.replay[i + 1];
          end;
        end;
        port.replay_count := port.replay_count - 1;
        undefine port.replay[port.replay_count];
        port.timeout_armed := true;
        if port.resend > 0 then
          port.resend := port.resend - 1;
        end;
      end;
    end;
  end;
end;

procedure port_request_nak();
begin
  if !port.nak_sent then
    port.nak_sent := true;
    port.nak_due := true;
  end;
end;

function host_base(): sequence_t;
begin
  return (host.next_sequence + SEQUENCES - host.replay_count) % SEQUENCES;
end;

-- Every place that can still complete, pull or resend a line by its slot.
-- A response that the host has sent and the port has already accepted is a
-- duplicate, which the port drops by its sequence number.
function slot_referenced(s: slot_t): boolean;
var
  accepted: sequence_t;
begin
  if host.holds[s] then
    return true;
  end;
  if port.up then
    accepted := sequence_distance(host_base(), port.expect);
    for i: 0..REPLAY_DEPTH-1 do
      if i < host.replay_count & i >= accepted then
        if host.replay[i].slot = s then
          return true;
        end;
      end;
    end;
  end;
  for i: 0..REPLAY_DEPTH-1 do
    if i < port.replay_count then
      if port.replay[i].slot = s then
        return true;
      end;
    end;
  end;
  for i: 0..PULL_DEPTH-1 do
    if i < port.held_count then
      if port.held[i].slot = s then
        return true;
      end;
    end;
  end;
  return pull_outstanding(s);
end;

procedure port_receive(packet: packet_t);
var
  commit: commit_t;
  grant: count_t;
begin
  if !port.up then
    if packet.kind = P_INIT_ACK then
      assert forall i: slot_t do !slot_referenced(i) end "link up while the host holds an old line";
      port.up := true;
      port.next_sequence := packet.ack;
      port.expect := packet.sequence;
      -- The counts are rotated, so the initial grant is taken as its value.
      port.credits := HOST_CREDITS;
      port.credits_seen := packet.credits;
      port.retry_seen := packet.retry_credits;
      retry_credits := 0;
    end;
    return;
  end;
  if packet.kind = P_INIT_ACK then
    return;
  end;
  assert packet.kind = P_RESPONSE | packet.kind = P_LINK "port received an unexpected packet";

  -- link field first, so the ack frees the replay entry before a commit
  port_acknowledged(packet.ack);
  if packet.nak then
    port.resend := 0;
  end;
  grant := count_distance(port.credits_seen, packet.credits);
  assert port.credits + grant <= HOST_CREDITS "request credits above the host's grant";
  port.credits := port.credits + grant;
  port.credits_seen := packet.credits;
  grant := count_distance(port.retry_seen, packet.retry_credits);
  assert retry_credits + grant <= SLOTS "retry credits above the lines answered retry";
  retry_credits := retry_credits + grant;
  port.retry_seen := packet.retry_credits;

  if packet.kind = P_RESPONSE then
    if packet.sequence = port.expect then
      port.expect := sequence_add(port.expect, 1);
      port.nak_sent := false;
      port.ack_due := true;
      commit.slot := packet.slot;
      commit.status := packet.status;
      if pull_outstanding(packet.slot) then
        assert port.held_count < PULL_DEPTH "held commit overflow";
        port.held[port.held_count] := commit;
        port.held_count := port.held_count + 1;
      else
        commit_to_top(commit);
      end;
    else
      port_request_nak();
    end;
  end;
end;

procedure port_link_field(var packet: packet_t);
begin
  packet.ack := port.expect;
  packet.nak := port.nak_due;
  port.nak_due := false;
  port.ack_due := false;
end;

-- ============================================================================
-- Host link layer
-- ============================================================================

procedure host_acknowledged(ack: sequence_t);
var
  freed: sequence_t;
begin
  freed := sequence_distance(host_base(), ack);
  if freed <= host.replay_count then
    for n: 1..REPLAY_DEPTH do
      if n <= freed then
        for i: 0..REPLAY_DEPTH-2 do
          if i + 1 < host.replay_count then
            host.replay[i] := host.replay[i + 1];
          end;
        end;
        host.replay_count := host.replay_count - 1;
        undefine host.replay[host.replay_count];
        host.timeout_armed := true;
        if host.resend > 0 then
          host.resend := host.resend - 1;
        end;
      end;
    end;
  end;
end;

function host_held_count(): chain_t;
var
  n: chain_t;
begin
  n := 0;
  for s: slot_t do
    if host.holds[s] then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure host_request_nak();
begin
  if !host.nak_sent then
    host.nak_sent := true;
    host.nak_due := true;
  end;
end;

procedure host_initialize();
begin
  for s: slot_t do
    host.holds[s] := false;
    host.retried[s] := false;
  end;
  host.expect := 0;
  host.nak_sent := false;
  host.nak_due := false;
  host.ack_due := false;
  host.field_due := false;
  host.next_sequence := 0;
  host.replay_count := 0;
  host.resend := 0;
  undefine host.replay;
  host.credits := HOST_CREDITS;
  host.retry_credits := 0;
  host.retry_owed := 0;
  host.retry_unused := 0;
  host.timeout_armed := true;
end;

procedure host_receive(packet: packet_t);
var
  s: slot_t;
begin
  if packet.kind = P_INIT then
    host_initialize();
    host.init_ack_due := true;
    return;
  end;
  assert packet.kind = P_REQUEST | packet.kind = P_LINK "host received an unexpected packet";

  host_acknowledged(packet.ack);
  if packet.nak then
    host.resend := 0;
  end;

  if packet.kind = P_REQUEST then
    if packet.sequence = host.expect then
      s := packet.slot;
      host.expect := sequence_add(host.expect, 1);
      host.nak_sent := false;
      host.ack_due := true;
      assert !host.holds[s] "host holds two requests for one slot";
      assert host_held_count() < HOST_CREDITS "request sent without a request credit";
      if host.retried[s] then
        assert host.retry_unused > 0 "retried line sent without a retry credit";
        host.retry_unused := host.retry_unused - 1;
        host.retried[s] := false;
      end;
      host.holds[s] := true;
    else
      host_request_nak();
    end;
  end;
end;

procedure host_link_field(var packet: packet_t);
begin
  packet.ack := host.expect;
  packet.nak := host.nak_due;
  packet.credits := host.credits;
  packet.retry_credits := host.retry_credits;
  host.nak_due := false;
  host.ack_due := false;
  host.field_due := false;
end;

-- ============================================================================
-- Link
-- ============================================================================

-- An ack timeout is taken again only after an ack has moved or a packet has
-- been lost since the last one. A recovery that needs repeated timeouts with
-- no progress between them then ends in a state that only repeats itself,
-- which the deadlock check reports.
procedure link_error();
begin
  errors_left := errors_left - 1;
  port.timeout_armed := true;
  host.timeout_armed := true;
end;

-- A packet reaches the other side in the step that sends it, or arrives
-- with a bad CRC, or is lost. The link keeps packets in order, so time in
-- flight is the same as a later send.
procedure to_host(packet: packet_t; outcome: outcome_t);
begin
  switch outcome
  case DELIVERED:
    host_receive(packet);
  case CORRUPTED:
    host_request_nak();
    link_error();
  case LOST:
    link_error();
  end;
  normalize();
end;

procedure to_block(packet: packet_t; outcome: outcome_t);
begin
  switch outcome
  case DELIVERED:
    port_receive(packet);
  case CORRUPTED:
    if port.up then
      port_request_nak();
    end;
    host.field_due := true;
    link_error();
  case LOST:
    host.field_due := true;
    link_error();
  end;
  normalize();
end;

-- ============================================================================
-- Block reset
-- ============================================================================

procedure block_reset(up: boolean);
begin
  for s: slot_t do
    line[s].state := FREE;
    undefine line[s].context;
    undefine line[s].write;
    undefine line[s].retry_pending;
  end;
  for c: context_t do
    context_state[c].parked := false;
    context_state[c].resume_marked := false;
    context_state[c].walking := false;
    undefine context_state[c].walk_position;
    context_state[c].refaulted := false;
    context_state[c].length := 0;
    undefine context_state[c].chain;
  end;
  issue_queue.count := 0;
  undefine issue_queue.entry;
  retry_queue.count := 0;
  undefine retry_queue.entry;
  retry_credits := 0;
  command.valid := false;
  undefine command.context;
  undefine command.write;

  port.up := up;
  if up then
    port.credits := HOST_CREDITS;
    port.credits_seen := HOST_CREDITS;
    port.retry_seen := 0;
    port.next_sequence := 0;
    port.expect := 0;
  else
    port.credits := 0;
    undefine port.credits_seen;
    undefine port.retry_seen;
    undefine port.next_sequence;
    undefine port.expect;
  end;
  port.replay_count := 0;
  port.resend := 0;
  undefine port.replay;
  port.nak_sent := false;
  port.nak_due := false;
  port.ack_due := false;
  port.pull_count := 0;
  undefine port.pull;
  port.held_count := 0;
  undefine port.held;
  port.timeout_armed := true;
end;

-- ============================================================================
-- Start: link up after its initialization
-- ============================================================================

startstate "link up"
begin
  block_reset(true);
  host_initialize();
  host.init_ack_due := false;
  errors_left := LINK_ERRORS;
  resets_left := CORE_RESETS;
  normalize();
end;

-- ============================================================================
-- Engine
-- ============================================================================

ruleset c: context_t; w: boolean do
  rule "engine issues a command"
    !command.valid & (!w | WRITES = 1)
  ==>
  begin
    command.valid := true;
    command.context := c;
    command.write := w;
  end;
end;

ruleset c: context_t do
  rule "engine resumes a context"
    context_state[c].parked & !context_state[c].resume_marked
  ==>
  begin
    context_state[c].resume_marked := true;
  end;
end;

rule "engine returns pull data"
  port.pull_count > 0
==>
var
  pull: pull_t;
  i: 0..PULL_DEPTH;
begin
  pull := port.pull[0];
  assert line[pull.slot].state != FREE & line[pull.slot].write "pull data for a line the engine has released";
  for j: 0..PULL_DEPTH-2 do
    if j + 1 < port.pull_count then
      port.pull[j] := port.pull[j + 1];
    end;
  end;
  port.pull_count := port.pull_count - 1;
  undefine port.pull[port.pull_count];

  for j: 0..REPLAY_DEPTH-1 do
    if j < port.replay_count then
      if port.replay[j].slot = pull.slot & port.replay[j].pulling then
        port.replay[j].pulling := false;
        port.replay[j].data := true;
      end;
    end;
  end;

  -- held commits go on once no pull for their slot is outstanding
  i := 0;
  while i < port.held_count do
    if !pull_outstanding(port.held[i].slot) then
      commit_to_top(port.held[i]);
      for j: 0..PULL_DEPTH-2 do
        if j >= i & j + 1 < port.held_count then
          port.held[j] := port.held[j + 1];
        end;
      end;
      port.held_count := port.held_count - 1;
      undefine port.held[port.held_count];
    else
      i := i + 1;
    end;
  end;
end;

-- ============================================================================
-- Top
-- ============================================================================

rule "top allocates a line"
  command.valid & exists s: slot_t do line[s].state = FREE end
==>
var
  s: slot_t;
  c: context_t;
  found: boolean;
begin
  found := false;
  for i: slot_t do
    if !found & line[i].state = FREE then
      s := i;
      found := true;
    end;
  end;
  -- The host drops everything it holds at the link initialization, so old
  -- references count only while the link is up.
  assert !port.up | !slot_referenced(s) "slot reused while a response or pull can still complete it";
  c := command.context;
  line[s].context := c;
  line[s].write := command.write;
  line[s].retry_pending := false;
  context_state[c].chain[context_state[c].length] := s;
  context_state[c].length := context_state[c].length + 1;
  if context_state[c].parked then
    line[s].state := HELD;
  else
    line[s].state := QUEUED;
    queue_push(issue_queue, s);
  end;
  command.valid := false;
  undefine command.context;
  undefine command.write;
end;

rule "top issues from the issue queue"
  issue_queue.count > 0 & (held_at_head(issue_queue.entry[0]) | port_can_take())
==>
var
  s: slot_t;
begin
  s := issue_queue.entry[0];
  assert line[s].state = QUEUED "issue queue holds a line that is not queued";
  queue_pop(issue_queue);
  if held_at_head(s) then
    line[s].state := HELD;
  else
    assert !older_line_waiting(s) "line sent ahead of an older line of its context";
    port_take(s);
  end;
end;

rule "top issues from the retry queue"
  retry_queue.count > 0 & (held_at_head(retry_queue.entry[0]) | (retry_credits > 0 & port_can_take()))
==>
var
  s: slot_t;
begin
  s := retry_queue.entry[0];
  assert line[s].state = RETRY_WAIT & line[s].retry_pending "retry queue holds a line that is not waiting";
  queue_pop(retry_queue);
  if held_at_head(s) then
    line[s].state := HELD;
  else
    retry_credits := retry_credits - 1;
    port_take(s);
  end;
end;

ruleset c: context_t do
  rule "walker starts"
    context_state[c].parked & context_state[c].resume_marked & !context_state[c].walking & !context_in_queues(c)
  ==>
  begin
    context_state[c].resume_marked := false;
    context_state[c].walking := true;
    context_state[c].walk_position := 0;
    context_state[c].refaulted := false;
  end;

  rule "walker steps"
    context_state[c].walking & context_state[c].walk_position < context_state[c].length
  ==>
  var
    s: slot_t;
  begin
    s := context_state[c].chain[context_state[c].walk_position];
    if line[s].state = HELD & line[s].retry_pending then
      line[s].state := RETRY_WAIT;
      queue_push(retry_queue, s);
    elsif line[s].state = HELD | line[s].state = FAULTED then
      line[s].state := QUEUED;
      queue_push(issue_queue, s);
    end;
    context_state[c].walk_position := context_state[c].walk_position + 1;
  end;

  -- A line that faults again during the walk, or a resume marked during it,
  -- keeps the context parked, and a marked resume starts a new walk.
  rule "walker passes the tail"
    context_state[c].walking & context_state[c].walk_position = context_state[c].length
  ==>
  begin
    context_state[c].walking := false;
    undefine context_state[c].walk_position;
    context_state[c].parked := context_state[c].refaulted | context_state[c].resume_marked;
    context_state[c].refaulted := false;
  end;

  rule "top delivers the head line"
    !context_state[c].walking & context_state[c].length > 0 & line[context_state[c].chain[0]].state = DONE
  ==>
  var
    s: slot_t;
  begin
    s := context_state[c].chain[0];
    line[s].state := FREE;
    undefine line[s].context;
    undefine line[s].write;
    undefine line[s].retry_pending;
    for i: 0..SLOTS-2 do
      if i + 1 < context_state[c].length then
        context_state[c].chain[i] := context_state[c].chain[i + 1];
      end;
    end;
    context_state[c].length := context_state[c].length - 1;
    undefine context_state[c].chain[context_state[c].length];
  end;
end;

-- ============================================================================
-- Port
-- ============================================================================

rule "port presents a pull"
  port.pull_count < PULL_DEPTH & exists i: 0..REPLAY_DEPTH-1 do
    i >= port.resend & i < port.replay_count & port.replay[i].write & !port.replay[i].data & !port.replay[i].pulling
  end
==>
var
  found: boolean;
  pull: pull_t;
begin
  found := false;
  for i: 0..REPLAY_DEPTH-1 do
    if !found & i >= port.resend & i < port.replay_count then
      if port.replay[i].write & !port.replay[i].data & !port.replay[i].pulling then
        found := true;
        port.replay[i].pulling := true;
        pull.slot := port.replay[i].slot;
        assert line[pull.slot].state != FREE & line[pull.slot].write "pull presented for a line the engine has released";
        port.pull[port.pull_count] := pull;
        port.pull_count := port.pull_count + 1;
      end;
    end;
  end;
end;

ruleset outcome: outcome_t do
  rule "port sends a request"
    port.up & port.resend < port.replay_count & (outcome = DELIVERED | errors_left > 0) &
    (!port.replay[port.resend].write | port.replay[port.resend].data)
  ==>
  var
    packet: packet_t;
  begin
    undefine packet;
    packet.kind := P_REQUEST;
    packet.sequence := sequence_add(port_base(), port.resend);
    packet.slot := port.replay[port.resend].slot;
    port_link_field(packet);
    port.replay[port.resend].data := false;
    port.resend := port.resend + 1;
    to_host(packet, outcome);
  end;

  -- a link packet goes only when no request is ready to carry the field
  rule "port sends a link packet"
    port.up & (port.ack_due | port.nak_due) & (outcome = DELIVERED | errors_left > 0) &
    !(port.resend < port.replay_count & (!port.replay[port.resend].write | port.replay[port.resend].data))
  ==>
  var
    packet: packet_t;
  begin
    undefine packet;
    packet.kind := P_LINK;
    port_link_field(packet);
    to_host(packet, outcome);
  end;

  rule "port sends an init"
    !port.up & (outcome = DELIVERED | errors_left > 0)
  ==>
  var
    packet: packet_t;
  begin
    undefine packet;
    packet.kind := P_INIT;
    to_host(packet, outcome);
  end;
end;

-- The ack timeout is long against the round trip, so it is taken only when
-- the host has nothing left to send.
rule "port replays on ack timeout"
  port.up & port.resend > 0 & port.timeout_armed &
  !host.ack_due & !host.nak_due & host.resend = host.replay_count
==>
begin
  port.resend := 0;
  port.timeout_armed := false;
end;

-- ============================================================================
-- Host
-- ============================================================================

ruleset s: slot_t; status: status_t do
  rule "host answers a request"
    host.holds[s] & host.replay_count < REPLAY_DEPTH
  ==>
  var
    entry: host_entry_t;
  begin
    entry.slot := s;
    entry.status := status;
    host.replay[host.replay_count] := entry;
    host.replay_count := host.replay_count + 1;
    host.next_sequence := sequence_add(host.next_sequence, 1);
    host.holds[s] := false;
    host.credits := (host.credits + 1) % COUNT_MODULUS;
    host.field_due := true;
    if status = ST_RETRY then
      host.retry_owed := host.retry_owed + 1;
      host.retried[s] := true;
    end;
    normalize();
  end;
end;

rule "host grants a retry credit"
  host.retry_owed > 0
==>
begin
  host.retry_owed := host.retry_owed - 1;
  host.retry_unused := host.retry_unused + 1;
  host.retry_credits := (host.retry_credits + 1) % COUNT_MODULUS;
  host.field_due := true;
  normalize();
end;

ruleset outcome: outcome_t do
  rule "host sends a response"
    host.resend < host.replay_count & !host.init_ack_due & (outcome = DELIVERED | errors_left > 0)
  ==>
  var
    packet: packet_t;
  begin
    undefine packet;
    packet.kind := P_RESPONSE;
    packet.sequence := sequence_add(host_base(), host.resend);
    packet.slot := host.replay[host.resend].slot;
    packet.status := host.replay[host.resend].status;
    host_link_field(packet);
    host.resend := host.resend + 1;
    to_block(packet, outcome);
  end;

  -- The host's periodic repeat of its link field is taken as one repeat
  -- after each packet to the block that was lost or corrupted. A repeat of
  -- counts that the block has seen changes nothing. A link packet goes only
  -- when no response is waiting to carry the field.
  rule "host sends a link packet"
    (host.ack_due | host.nak_due | host.field_due) & !host.init_ack_due & (outcome = DELIVERED | errors_left > 0) &
    host.resend = host.replay_count
  ==>
  var
    packet: packet_t;
  begin
    undefine packet;
    packet.kind := P_LINK;
    host_link_field(packet);
    to_block(packet, outcome);
  end;

  rule "host sends an init acknowledge"
    host.init_ack_due & (outcome = DELIVERED | errors_left > 0)
  ==>
  var
    packet: packet_t;
  begin
    undefine packet;
    packet.kind := P_INIT_ACK;
    packet.sequence := host.next_sequence;
    host_link_field(packet);
    host.init_ack_due := false;
    to_block(packet, outcome);
  end;
end;

rule "host replays on ack timeout"
  host.resend > 0 & host.timeout_armed & !port.ack_due & !port.nak_due & port.resend = port.replay_count
==>
begin
  host.resend := 0;
  host.timeout_armed := false;
end;

-- ============================================================================
-- Core reset
-- ============================================================================

rule "core reset"
  resets_left > 0
==>
begin
  block_reset(false);
  resets_left := resets_left - 1;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "every live line sits in its context chain"
  forall s: slot_t do
    line[s].state = FREE |
    (exists i: 0..SLOTS-1 do
       i < context_state[line[s].context].length & context_state[line[s].context].chain[i] = s
     end)
  end;

invariant "a line is queued exactly while it sits in a queue"
  forall s: slot_t do
    (line[s].state = QUEUED) = queue_holds(issue_queue, s) &
    (line[s].state = RETRY_WAIT) = queue_holds(retry_queue, s)
  end;

invariant "a retry-pending line waits for a retry credit"
  forall s: slot_t do
    line[s].state = FREE | !line[s].retry_pending |
    line[s].state = RETRY_WAIT | line[s].state = HELD
  end;
