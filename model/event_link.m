const
  CREDITS: 2;
  SHARDS: 2;
  OP_DEPTH: 2;
  SEQ: 2;
  INBOUND_MAX: 4;
  OUTBOUND_MAX: 5;
  PULSES_MAX: 2;

  -- protocol variants, both true for the specified protocol
  SENDER_WAITS_FOR_LOW: true;
  RESYNC_LOW_COVERS_ROUND_TRIP: true;

type
  credit_t: 0..CREDITS;
  shard_t: 0..SHARDS-1;
  target_t: 0..SHARDS;
  seq_t: 0..SEQ-1;
  op_count_t: 0..OP_DEPTH;

  inbound_kind_t: enum {event, resync_pulse};
  outbound_kind_t: enum {credit, link_up, link_down};

  event_t: record
    seq: seq_t;
    teid: target_t;
    ue: target_t;
  end;

  inbound_t: record
    kind: inbound_kind_t;
    payload: event_t;
  end;

  block_state_t: enum {running, falling, resync, in_reset, clearing};

  op_fifo_t: record
    count: op_count_t;
    number: array [0..OP_DEPTH-1] of seq_t;
  end;

var
  -- sender
  sender_up: boolean;
  sender_credits: credit_t;
  sender_waiting: boolean;
  sender_seq: seq_t;

  -- wires; evt_valid, evt_resync, evt_credit and evt_link_up have the same
  -- delay each way, so each direction is one ordered channel
  inbound: array [0..INBOUND_MAX-1] of inbound_t;
  inbound_count: 0..INBOUND_MAX;
  outbound: array [0..OUTBOUND_MAX-1] of outbound_kind_t;
  outbound_count: 0..OUTBOUND_MAX;

  -- top
  block_state: block_state_t;
  expected_seq: seq_t;
  fifo: array [0..CREDITS-1] of event_t;
  fifo_count: credit_t;
  placed: 0..2;
  op_credits: array [shard_t] of op_count_t;
  op_number: array [shard_t] of seq_t;
  op_bus: array [shard_t] of op_fifo_t;
  op_credit_wire: array [shard_t] of op_count_t;

  -- shards
  shards_in_reset: boolean;
  op_queue: array [shard_t] of op_fifo_t;
  expected_op: array [shard_t] of seq_t;

procedure send_outbound(kind: outbound_kind_t);
begin
  assert outbound_count < OUTBOUND_MAX "model bound: outbound wire";
  outbound[outbound_count] := kind;
  outbound_count := outbound_count + 1;
end;

procedure send_inbound(kind: inbound_kind_t; seq: seq_t; teid: target_t; ue: target_t);
begin
  assert inbound_count < INBOUND_MAX "model bound: inbound wire";
  inbound[inbound_count].kind := kind;
  if kind = event then
    inbound[inbound_count].payload.seq := seq;
    inbound[inbound_count].payload.teid := teid;
    inbound[inbound_count].payload.ue := ue;
  endif;
  inbound_count := inbound_count + 1;
end;

procedure pop_inbound();
begin
  for i: 0..INBOUND_MAX-2 do
    if i + 1 < inbound_count then
      inbound[i] := inbound[i+1];
    else
      undefine inbound[i];
    endif;
  endfor;
  undefine inbound[INBOUND_MAX-1];
  inbound_count := inbound_count - 1;
end;

procedure pop_outbound();
begin
  for i: 0..OUTBOUND_MAX-2 do
    if i + 1 < outbound_count then
      outbound[i] := outbound[i+1];
    else
      undefine outbound[i];
    endif;
  endfor;
  undefine outbound[OUTBOUND_MAX-1];
  outbound_count := outbound_count - 1;
end;

procedure push_op(var f: op_fifo_t; number: seq_t);
begin
  assert f.count < OP_DEPTH "model bound: operation fifo";
  f.number[f.count] := number;
  f.count := f.count + 1;
end;

procedure pop_op(var f: op_fifo_t);
begin
  for i: 0..OP_DEPTH-2 do
    if i + 1 < f.count then
      f.number[i] := f.number[i+1];
    else
      undefine f.number[i];
    endif;
  endfor;
  undefine f.number[OP_DEPTH-1];
  f.count := f.count - 1;
end;

procedure clear_op_fifo(var f: op_fifo_t);
begin
  undefine f.number;
  f.count := 0;
end;

function pulses_in_flight(): 0..INBOUND_MAX;
var n: 0..INBOUND_MAX;
begin
  n := 0;
  for i: 0..INBOUND_MAX-1 do
    if i < inbound_count then
      if inbound[i].kind = resync_pulse then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function events_in_flight(): 0..INBOUND_MAX;
var n: 0..INBOUND_MAX;
begin
  n := 0;
  for i: 0..INBOUND_MAX-1 do
    if i < inbound_count then
      if inbound[i].kind = event then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function credits_in_flight(): 0..OUTBOUND_MAX;
var n: 0..OUTBOUND_MAX;
begin
  n := 0;
  for i: 0..OUTBOUND_MAX-1 do
    if i < outbound_count then
      if outbound[i] = credit then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function link_change_in_flight(): boolean;
begin
  for i: 0..OUTBOUND_MAX-1 do
    if i < outbound_count then
      if outbound[i] != credit then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function top_active(): boolean;
begin
  return block_state = running | block_state = falling | block_state = resync;
end;

procedure link_rises();
begin
  block_state := running;
  undefine expected_seq;
  send_outbound(link_up);
  for i: 1..CREDITS do
    send_outbound(credit);
  endfor;
end;

startstate "after clear"
begin
  sender_up := false;
  sender_credits := 0;
  sender_waiting := false;
  sender_seq := 0;
  undefine inbound;
  inbound_count := 0;
  undefine outbound;
  outbound_count := 0;
  undefine fifo;
  fifo_count := 0;
  placed := 0;
  shards_in_reset := false;
  for s: shard_t do
    op_credits[s] := OP_DEPTH;
    op_number[s] := 0;
    clear_op_fifo(op_bus[s]);
    op_credit_wire[s] := 0;
    clear_op_fifo(op_queue[s]);
    expected_op[s] := 0;
  endfor;
  block_state := clearing;
  link_rises();
end;

-- sender

ruleset teid: target_t do
ruleset ue: target_t do
  rule "sender sends event"
    sender_up & !sender_waiting & sender_credits > 0
    & (teid < SHARDS | ue = SHARDS)
  ==>
  begin
    sender_credits := sender_credits - 1;
    send_inbound(event, sender_seq, teid, ue);
    sender_seq := (sender_seq + 1) % SEQ;
  end;
end;
end;

-- a processor restart takes far longer than a round trip; at most two
-- pulses are allowed on the wire at once
rule "sender restarts"
  pulses_in_flight() < PULSES_MAX & inbound_count < INBOUND_MAX
==>
begin
  sender_credits := 0;
  sender_seq := 0;
  if SENDER_WAITS_FOR_LOW then
    if sender_up then
      send_inbound(resync_pulse, 0, 0, 0);
      sender_waiting := true;
    endif;
  else
    send_inbound(resync_pulse, 0, 0, 0);
  endif;
end;

rule "sender receives"
  outbound_count > 0
==>
begin
  switch outbound[0]
  case credit:
    if !sender_waiting then
      if !sender_up then
        error "credit pulse while evt_link_up is seen low";
      endif;
      if sender_credits = CREDITS then
        error "credit pulse beyond the event FIFO";
      endif;
      sender_credits := sender_credits + 1;
    endif;
  case link_up:
    if sender_up then
      error "evt_link_up rises while seen high";
    endif;
    sender_up := true;
  case link_down:
    if !sender_up then
      error "evt_link_up falls while seen low";
    endif;
    sender_up := false;
    sender_credits := 0;
    sender_waiting := false;
  endswitch;
  pop_outbound();
end;

-- block, event input

rule "block receives"
  inbound_count > 0
==>
begin
  if inbound[0].kind = event then
    switch block_state
    case running, falling:
      if fifo_count = CREDITS then
        error "event FIFO overflow";
      endif;
      if !isundefined(expected_seq) then
        if inbound[0].payload.seq != expected_seq then
          error "event out of order";
        endif;
      endif;
      expected_seq := (inbound[0].payload.seq + 1) % SEQ;
      fifo[fifo_count] := inbound[0].payload;
      fifo_count := fifo_count + 1;
    case resync:
      error "event sent after a resync is discarded by the block";
    case in_reset, clearing:
      -- a core reset loses the events on the wire
    endswitch;
  else
    -- a restarted sender numbers its events afresh
    undefine expected_seq;
    if block_state = running then
      block_state := falling;
    endif;
  endif;
  pop_inbound();
end;

-- evt_link_up is low from the second edge after the pulse; credits may
-- still be returned until then
rule "block lowers link for resync"
  block_state = falling & outbound_count < OUTBOUND_MAX
==>
begin
  send_outbound(link_down);
  block_state := resync;
end;

rule "block rises after resync"
  block_state = resync & fifo_count = 0
  & outbound_count + CREDITS + 1 <= OUTBOUND_MAX
  & (!RESYNC_LOW_COVERS_ROUND_TRIP | (pulses_in_flight() = 0 & outbound_count = 0))
==>
begin
  link_rises();
end;

-- splitter, one operation per cycle on the operation bus
rule "splitter places operation"
  top_active() & fifo_count > 0
==>
var target: target_t;
begin
  if placed = 0 then
    target := fifo[0].teid;
  else
    target := fifo[0].ue;
  endif;
  if target = SHARDS then
    placed := 2;
  elsif op_credits[target] > 0 then
    op_credits[target] := op_credits[target] - 1;
    push_op(op_bus[target], op_number[target]);
    op_number[target] := (op_number[target] + 1) % SEQ;
    placed := placed + 1;
  endif;
  if placed = 2 then
    for i: 0..CREDITS-2 do
      if i + 1 < fifo_count then
        fifo[i] := fifo[i+1];
      else
        undefine fifo[i];
      endif;
    endfor;
    undefine fifo[CREDITS-1];
    fifo_count := fifo_count - 1;
    placed := 0;
    if block_state != resync then
      send_outbound(credit);
    endif;
  endif;
end;

-- shards

ruleset s: shard_t do
  rule "operation reaches shard"
    op_bus[s].count > 0
  ==>
  begin
    if !shards_in_reset then
      if op_queue[s].count = OP_DEPTH then
        error "operation queue overflow";
      endif;
      push_op(op_queue[s], op_bus[s].number[0]);
    endif;
    pop_op(op_bus[s]);
  end;

  -- the engine gets an SRAM cycle only when no lookup issues, so it may
  -- wait any number of cycles
  rule "engine takes operation"
    !shards_in_reset & op_queue[s].count > 0 & op_credit_wire[s] < OP_DEPTH
  ==>
  begin
    if op_queue[s].number[0] != expected_op[s] then
      error "operation out of order";
    endif;
    expected_op[s] := (expected_op[s] + 1) % SEQ;
    pop_op(op_queue[s]);
    op_credit_wire[s] := op_credit_wire[s] + 1;
  end;

  rule "operation credit reaches top"
    op_credit_wire[s] > 0
  ==>
  begin
    if top_active() then
      if op_credits[s] = OP_DEPTH then
        error "operation credit beyond the queue";
      endif;
      op_credits[s] := op_credits[s] + 1;
    endif;
    op_credit_wire[s] := op_credit_wire[s] - 1;
  end;
end;

-- core reset alone; the shards enter reset one cycle after the top

rule "core reset asserted"
  block_state != in_reset & outbound_count < OUTBOUND_MAX
==>
begin
  if block_state = running | block_state = falling then
    send_outbound(link_down);
  endif;
  block_state := in_reset;
  undefine expected_seq;
  undefine fifo;
  fifo_count := 0;
  placed := 0;
  for s: shard_t do
    undefine op_credits[s];
    undefine op_number[s];
    clear_op_fifo(op_bus[s]);
  endfor;
end;

rule "core reset reaches shards"
  block_state = in_reset & !shards_in_reset
==>
begin
  shards_in_reset := true;
  for s: shard_t do
    clear_op_fifo(op_queue[s]);
    op_credit_wire[s] := 0;
    undefine expected_op[s];
  endfor;
end;

rule "core reset released"
  block_state = in_reset & shards_in_reset
==>
begin
  block_state := clearing;
  shards_in_reset := false;
  for s: shard_t do
    op_credits[s] := OP_DEPTH;
    op_number[s] := 0;
    expected_op[s] := 0;
  endfor;
end;

-- the table clear (at least 258 cycles) outlasts every message on the wires
rule "clear done, link rises"
  block_state = clearing & inbound_count = 0 & outbound_count = 0
==>
begin
  link_rises();
end;

-- ownership

invariant "event credits never exceed the FIFO"
  (block_state = running & sender_up & !sender_waiting & !link_change_in_flight())
  -> sender_credits + credits_in_flight() + events_in_flight() + fifo_count <= CREDITS;

invariant "operation credits match the queue"
  (top_active() & !shards_in_reset)
  -> forall s: shard_t do
       op_credits[s] + op_bus[s].count + op_queue[s].count + op_credit_wire[s] = OP_DEPTH
     end;

-- progress

liveness "link returns to idle with every credit at the sender"
  block_state = running & sender_up & !sender_waiting & sender_credits = CREDITS
  & inbound_count = 0 & outbound_count = 0 & fifo_count = 0
  & (forall s: shard_t do op_queue[s].count = 0 & op_credits[s] = OP_DEPTH end);
