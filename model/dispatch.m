const
  STREAMS: 2;
  SHARDS: 2;
  QUEUE: 2;
  ROB: 2;
  KEYS: 2;

type
  stream_t: 0..STREAMS-1;
  shard_t: 0..SHARDS-1;
  key_t: 0..KEYS-1;
  seq_t: 0..2*ROB-1;
  rob_index_t: 0..ROB-1;
  queue_count_t: 0..QUEUE;

  lookup_t: record
    stream: stream_t;
    seq: seq_t;
    key: key_t;
  end;

  lookup_fifo_t: record
    count: queue_count_t;
    entry: array [0..QUEUE-1] of lookup_t;
  end;

  rob_state_t: enum {free, pending, done};

  rob_entry_t: record
    state: rob_state_t;
    seq: seq_t;
  end;

  core_state_t: enum {running, top_reset, shard_reset, clearing};

var
  core_state: core_state_t;

  -- top
  rob: array [stream_t] of array [rob_index_t] of rob_entry_t;
  allocate_seq: array [stream_t] of seq_t;
  output_seq: array [stream_t] of seq_t;
  dispatch_valid: array [stream_t] of boolean;
  dispatch_shard: array [stream_t] of shard_t;
  dispatch_lookup: array [stream_t] of lookup_t;
  credits: array [shard_t] of queue_count_t;

  -- spine, each bus an ordered channel of any delay
  dispatch_bus: array [shard_t] of lookup_fifo_t;
  credit_wire: array [shard_t] of queue_count_t;
  return_bus: array [shard_t] of lookup_fifo_t;

  -- shards
  queue: array [shard_t] of lookup_fifo_t;

procedure push(var f: lookup_fifo_t; l: lookup_t);
begin
  assert f.count < QUEUE "model bound: lookup fifo";
  f.entry[f.count] := l;
  f.count := f.count + 1;
end;

procedure pop(var f: lookup_fifo_t);
begin
  for i: 0..QUEUE-2 do
    if i + 1 < f.count then
      f.entry[i] := f.entry[i+1];
    else
      undefine f.entry[i];
    endif;
  endfor;
  undefine f.entry[QUEUE-1];
  f.count := f.count - 1;
end;

procedure empty_fifo(var f: lookup_fifo_t);
begin
  undefine f.entry;
  f.count := 0;
end;

procedure clear_top();
begin
  for s: stream_t do
    for i: rob_index_t do
      rob[s][i].state := free;
      undefine rob[s][i].seq;
    endfor;
    allocate_seq[s] := 0;
    output_seq[s] := 0;
    dispatch_valid[s] := false;
    undefine dispatch_shard[s];
    undefine dispatch_lookup[s];
  endfor;
  for h: shard_t do
    empty_fifo(dispatch_bus[h]);
    credit_wire[h] := 0;
    empty_fifo(return_bus[h]);
  endfor;
end;

function in_flight(f: lookup_fifo_t; s: stream_t): 0..QUEUE;
var n: 0..QUEUE;
begin
  n := 0;
  for i: 0..QUEUE-1 do
    if i < f.count then
      if f.entry[i].stream = s then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function pending_entries(s: stream_t): 0..ROB;
var n: 0..ROB;
begin
  n := 0;
  for i: rob_index_t do
    if rob[s][i].state = pending then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function lookups_of(s: stream_t): 0..ROB;
var n: 0..ROB;
begin
  n := 0;
  if dispatch_valid[s] then
    n := 1;
  endif;
  for h: shard_t do
    n := n + in_flight(dispatch_bus[h], s) + in_flight(queue[h], s) + in_flight(return_bus[h], s);
  endfor;
  return n;
end;

startstate "after clear"
begin
  core_state := running;
  clear_top();
  for h: shard_t do
    credits[h] := QUEUE;
    empty_fifo(queue[h]);
  endfor;
end;

-- header accepted into the dispatch register, reorder entry allocated
ruleset s: stream_t do
ruleset h: shard_t do
ruleset k: key_t do
  rule "header accepted"
    core_state = running & !dispatch_valid[s]
    & rob[s][allocate_seq[s] % ROB].state = free
  ==>
  begin
    rob[s][allocate_seq[s] % ROB].state := pending;
    rob[s][allocate_seq[s] % ROB].seq := allocate_seq[s];
    dispatch_valid[s] := true;
    dispatch_shard[s] := h;
    dispatch_lookup[s].stream := s;
    dispatch_lookup[s].seq := allocate_seq[s];
    dispatch_lookup[s].key := k;
    allocate_seq[s] := (allocate_seq[s] + 1) % (2 * ROB);
  end;
end;
end;
end;

-- both streams may spend a credit of one shard in one cycle
ruleset s: stream_t do
  rule "lookup dispatched"
    core_state = running & dispatch_valid[s] & credits[dispatch_shard[s]] > 0
  ==>
  begin
    credits[dispatch_shard[s]] := credits[dispatch_shard[s]] - 1;
    push(dispatch_bus[dispatch_shard[s]], dispatch_lookup[s]);
    dispatch_valid[s] := false;
    undefine dispatch_shard[s];
    undefine dispatch_lookup[s];
  end;
end;

ruleset h: shard_t do
  rule "lookup reaches shard"
    dispatch_bus[h].count > 0
  ==>
  begin
    if core_state != shard_reset then
      if queue[h].count = QUEUE then
        error "shard queue overflow";
      endif;
      push(queue[h], dispatch_bus[h].entry[0]);
    endif;
    pop(dispatch_bus[h]);
  end;

  -- one queue entry a cycle; the next entry rides along when it carries
  -- the same key
  rule "shard serves queue head"
    core_state != shard_reset & queue[h].count > 0
    & return_bus[h].count + 2 <= QUEUE & credit_wire[h] + 2 <= QUEUE
  ==>
  var paired: boolean;
  begin
    paired := false;
    if queue[h].count > 1 then
      if queue[h].entry[1].key = queue[h].entry[0].key then
        paired := true;
      endif;
    endif;
    push(return_bus[h], queue[h].entry[0]);
    pop(queue[h]);
    credit_wire[h] := credit_wire[h] + 1;
    if paired then
      push(return_bus[h], queue[h].entry[0]);
      pop(queue[h]);
      credit_wire[h] := credit_wire[h] + 1;
    endif;
  end;

  rule "credit reaches top"
    credit_wire[h] > 0
  ==>
  begin
    if core_state = running then
      if credits[h] = QUEUE then
        error "lookup credit beyond the shard queue";
      endif;
      credits[h] := credits[h] + 1;
    endif;
    credit_wire[h] := credit_wire[h] - 1;
  end;

  rule "result reaches reorder buffer"
    return_bus[h].count > 0
  ==>
  var result: lookup_t;
  begin
    result := return_bus[h].entry[0];
    if core_state = running then
      alias entry: rob[result.stream][result.seq % ROB] do
        if entry.state != pending then
          error "result for a reorder entry that is not waiting";
        endif;
        if entry.seq != result.seq then
          error "result belongs to another lookup";
        endif;
        entry.state := done;
      endalias;
    endif;
    pop(return_bus[h]);
  end;
end;

-- res_ready may stay low for any number of cycles
ruleset s: stream_t do
  rule "result leaves"
    core_state = running & rob[s][output_seq[s] % ROB].state = done
  ==>
  begin
    alias entry: rob[s][output_seq[s] % ROB] do
      if entry.seq != output_seq[s] then
        error "result out of order";
      endif;
      entry.state := free;
      undefine entry.seq;
    endalias;
    output_seq[s] := (output_seq[s] + 1) % (2 * ROB);
  end;
end;

-- core reset alone; the shards enter reset one cycle after the top, and
-- what they send back meanwhile is dropped by the top
rule "core reset asserted"
  core_state = running | core_state = clearing
==>
begin
  core_state := top_reset;
  clear_top();
  for h: shard_t do
    undefine credits[h];
  endfor;
end;

rule "core reset reaches shards"
  core_state = top_reset
==>
begin
  core_state := shard_reset;
  for h: shard_t do
    empty_fifo(queue[h]);
  endfor;
end;

rule "core reset released"
  core_state = shard_reset
==>
begin
  core_state := clearing;
  for h: shard_t do
    credits[h] := QUEUE;
  endfor;
end;

-- the table clear outlasts every message on the spine
rule "clear done, ready rises"
  core_state = clearing
  & forall h: shard_t do
      dispatch_bus[h].count = 0 & credit_wire[h] = 0 & return_bus[h].count = 0
    end
==>
begin
  core_state := running;
end;

invariant "lookup credits match the queue"
  core_state = running
  -> forall h: shard_t do
       credits[h] + dispatch_bus[h].count + queue[h].count + credit_wire[h] = QUEUE
     end;

invariant "every waiting reorder entry has exactly one lookup in flight"
  core_state = running
  -> forall s: stream_t do pending_entries(s) = lookups_of(s) end;

liveness "every lookup returns and every credit comes back"
  core_state = running
  & forall s: stream_t do
      rob[s][0].state = free & rob[s][1].state = free & !dispatch_valid[s]
    end
  & forall h: shard_t do credits[h] = QUEUE end;
