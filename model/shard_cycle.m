const
  BUCKETS: 2;
  SLOTS: 1;
  STASH: 2;
  KEYS: 3;
  MOVES: 2;
  RETRY_MOVES: 1;

  -- 0 the specified design; 1 the stash entry of a placed victim is freed
  -- one edge before its slot is written; 2 the engine has no version guard;
  -- 3 a write in the compare cycle does not stop the held result loading
  VARIANT: 0;

type
  table_t: 0..1;
  bucket_t: 0..BUCKETS-1;
  slot_t: 0..SLOTS-1;
  stash_t: 0..STASH-1;
  key_t: 0..KEYS-1;
  lookup_choice_t: 0..KEYS;
  data_t: 0..1;

  -- 0 absent, 1 present with data 0, 2 present with data 1
  value_t: 0..2;

  entry_t: record
    valid: boolean;
    key: key_t;
    data: data_t;
  end;

  stash_entry_t: record
    valid: boolean;
    parked: boolean;
    key: key_t;
    data: data_t;
  end;

  image_t: record
    valid: boolean;
    bucket: bucket_t;
    slots: array [slot_t] of entry_t;
    stale: boolean;
  end;

  op_kind_t: enum {create, modify, delete};

  phase_t: enum {idle, search, decide, walk, place_parked, retry_pick, retry_search, retry_decide};

var
  hash_choice: 0..1;

  -- table
  memory: array [table_t] of array [bucket_t] of array [slot_t] of entry_t;
  stash: array [stash_t] of stash_entry_t;

  -- lookup pipeline
  pipe_valid: boolean;
  pipe_key: key_t;
  pipe_value: value_t;
  pipe_dirty: boolean;
  pipe_expect_old: value_t;
  pipe_expect_new: value_t;
  held_valid: boolean;
  held_key: key_t;
  held_value: value_t;

  -- engine
  phase: phase_t;
  op_kind: op_kind_t;
  op_key: key_t;
  op_data: data_t;
  image: array [table_t] of image_t;
  last_written: array [table_t] of bucket_t;
  walk_entry: stash_t;
  walk_table: table_t;
  moves: 0..MOVES;
  walk_retry: boolean;
  turn: slot_t;
  early_victim: entry_t;
  retry_pointer: stash_t;
  freed_table: table_t;
  freed_bucket: bucket_t;

  -- reference
  reference: array [key_t] of value_t;
  op_old: value_t;
  op_new: value_t;
  op_new_seen: boolean;

  -- cycle scratch, undefined between cycles
  wrote: boolean;

-- two stand-ins for the H3 hash, chosen at the start state; with the first
-- all three keys share one bucket pair, so walks return to their buckets and
-- end parked; with the second key 2 has its own bucket in subtable 1
function bucket_of(k: key_t; t: table_t): bucket_t;
begin
  if t = 1 & k = 2 & hash_choice = 1 then
    return 1;
  else
    return 0;
  endif;
end;

function value_of(e: entry_t): value_t;
begin
  return e.data + 1;
end;

function sram_value(k: key_t): value_t;
var v: value_t;
begin
  v := 0;
  for t: table_t do
    for j: slot_t do
      alias e: memory[t][bucket_of(k, t)][j] do
        if e.valid then
          if e.key = k then
            v := value_of(e);
          endif;
        endif;
      endalias;
    endfor;
  endfor;
  return v;
end;

function stash_value(k: key_t): value_t;
var v: value_t;
begin
  v := 0;
  for e: stash_t do
    if stash[e].valid then
      if stash[e].key = k then
        v := stash[e].data + 1;
      endif;
    endif;
  endfor;
  return v;
end;

-- slot compare wins over stash compare, as in the result select
function combine(from_sram: value_t; from_stash: value_t): value_t;
begin
  if from_sram != 0 then
    return from_sram;
  else
    return from_stash;
  endif;
end;

function places(k: key_t): 0..2*2*BUCKETS*SLOTS+STASH;
var n: 0..2*2*BUCKETS*SLOTS+STASH;
begin
  n := 0;
  for t: table_t do
    for b: bucket_t do
      for j: slot_t do
        if memory[t][b][j].valid then
          if memory[t][b][j].key = k then
            n := n + 1;
          endif;
        endif;
      endfor;
    endfor;
  endfor;
  for e: stash_t do
    if stash[e].valid then
      if stash[e].key = k then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function op_active(k: key_t): boolean;
begin
  return phase != idle & op_key = k;
end;

-- answers of a key under an operation may be the value before or after it,
-- and never the value before once the value after was seen
procedure check_answer(k: key_t; answer: value_t; expect_old: value_t; expect_new: value_t);
begin
  if op_active(k) then
    if answer != op_old & answer != op_new & answer != expect_old & answer != expect_new then
      error "lookup of a key under an operation returns a mixture";
    endif;
    if answer = op_new & answer != op_old then
      op_new_seen := true;
    elsif answer = op_old & answer != op_new & op_new_seen then
      error "lookup sees the value before an operation after the value after it";
    endif;
  elsif expect_old = expect_new then
    if answer != reference[k] then
      error "lookup of a key not under an operation returns a wrong value";
    endif;
  elsif answer != expect_old & answer != expect_new then
    error "lookup that overlapped an operation returns a mixture";
  endif;
end;

procedure read_image(t: table_t; b: bucket_t);
begin
  image[t].valid := true;
  image[t].bucket := b;
  image[t].slots := memory[t][b];
  image[t].stale := false;
end;

procedure drop_images();
begin
  for t: table_t do
    image[t].valid := false;
    undefine image[t].bucket;
    undefine image[t].slots;
    undefine image[t].stale;
  endfor;
end;

-- a bucket write writes every slot and bumps the version, so every image of
-- that bucket becomes stale
procedure write_bucket(t: table_t; slots: array [slot_t] of entry_t);
begin
  memory[t][image[t].bucket] := slots;
  last_written[t] := image[t].bucket;
  image[t].stale := true;
  wrote := true;
end;

-- version guard; returns true if the write may go ahead, else re-reads
function guard(t: table_t): boolean;
begin
  if !image[t].stale | VARIANT = 2 then
    return true;
  endif;
  if isundefined(last_written[t]) then
    error "stale image without a recorded write";
  endif;
  if image[t].bucket != last_written[t] then
    error "stale image escapes the version check";
  endif;
  read_image(t, image[t].bucket);
  return false;
end;

function first_free(t: table_t): 0..SLOTS;
begin
  for j: slot_t do
    if !image[t].slots[j].valid then
      return j;
    endif;
  endfor;
  return SLOTS;
end;

function find_in_image(t: table_t; k: key_t): 0..SLOTS;
begin
  for j: slot_t do
    if image[t].slots[j].valid then
      if image[t].slots[j].key = k then
        return j;
      endif;
    endif;
  endfor;
  return SLOTS;
end;

function find_in_stash(k: key_t): 0..STASH;
begin
  for e: stash_t do
    if stash[e].valid then
      if stash[e].key = k then
        return e;
      endif;
    endif;
  endfor;
  return STASH;
end;

function free_stash(): 0..STASH;
begin
  for e: stash_t do
    if !stash[e].valid then
      return e;
    endif;
  endfor;
  return STASH;
end;

procedure clear_stash_entry(e: stash_t);
begin
  stash[e].valid := false;
  undefine stash[e].parked;
  undefine stash[e].key;
  undefine stash[e].data;
  wrote := true;
end;

procedure set_stash_entry(e: stash_t; k: key_t; d: data_t; parked: boolean);
begin
  stash[e].valid := true;
  stash[e].parked := parked;
  stash[e].key := k;
  stash[e].data := d;
  wrote := true;
end;

procedure finish_op();
var now: value_t;
begin
  now := combine(sram_value(op_key), stash_value(op_key));
  if now != op_old & now != op_new then
    error "operation leaves its key in a state that is neither before nor after";
  endif;
  reference[op_key] := now;
  phase := idle;
  undefine op_kind;
  undefine op_key;
  undefine op_data;
  undefine op_old;
  undefine op_new;
  undefine op_new_seen;
  drop_images();
  undefine walk_entry;
  undefine walk_table;
  undefine moves;
  undefine walk_retry;
  undefine freed_table;
  undefine freed_bucket;
end;

-- first move of a walk: key over the victim slot of subtable 0, victim into
-- the walk's stash entry at the same edge, read of the victim's other bucket
procedure start_walk(k: key_t; d: data_t; e: stash_t; retry: boolean);
var slots: array [slot_t] of entry_t;
var victim: entry_t;
begin
  slots := image[0].slots;
  victim := slots[turn];
  slots[turn].valid := true;
  slots[turn].key := k;
  slots[turn].data := d;
  read_image(1, bucket_of(victim.key, 1));
  write_bucket(0, slots);
  set_stash_entry(e, victim.key, victim.data, false);
  turn := (turn + 1) % SLOTS;
  walk_entry := e;
  walk_table := 1;
  moves := 1;
  walk_retry := retry;
  phase := walk;
end;

procedure engine_step(sram_free: boolean);
var t: table_t;
var j: 0..SLOTS;
var e: 0..STASH;
var slots: array [slot_t] of entry_t;
var victim: entry_t;
var k: key_t;
begin
  switch phase
  case idle:

  case search, retry_search:
    if sram_free then
      if phase = search then
        k := op_key;
      else
        k := stash[walk_entry].key;
      endif;
      read_image(0, bucket_of(k, 0));
      read_image(1, bucket_of(k, 1));
      if phase = search then
        phase := decide;
      else
        phase := retry_decide;
      endif;
    endif;

  case decide:
    e := find_in_stash(op_key);
    if find_in_image(0, op_key) < SLOTS | find_in_image(1, op_key) < SLOTS then
      if find_in_image(0, op_key) < SLOTS then
        t := 0;
      else
        t := 1;
      endif;
      j := find_in_image(t, op_key);
      switch op_kind
      case create:
        finish_op();
      case modify:
        if sram_free then
          if guard(t) then
            slots := image[t].slots;
            slots[j].data := op_data;
            write_bucket(t, slots);
            finish_op();
          endif;
        endif;
      case delete:
        if sram_free then
          if guard(t) then
            slots := image[t].slots;
            slots[j].valid := false;
            undefine slots[j].key;
            undefine slots[j].data;
            write_bucket(t, slots);
            freed_table := t;
            freed_bucket := image[t].bucket;
            phase := place_parked;
          endif;
        endif;
      endswitch;
    elsif e < STASH then
      switch op_kind
      case create:
        finish_op();
      case modify:
        stash[e].data := op_data;
        wrote := true;
        finish_op();
      case delete:
        clear_stash_entry(e);
        finish_op();
      endswitch;
    elsif op_kind != create then
      finish_op();
    elsif first_free(0) < SLOTS | first_free(1) < SLOTS then
      if sram_free then
        if first_free(0) < SLOTS then
          t := 0;
        else
          t := 1;
        endif;
        if guard(t) then
          slots := image[t].slots;
          j := first_free(t);
          slots[j].valid := true;
          slots[j].key := op_key;
          slots[j].data := op_data;
          write_bucket(t, slots);
          finish_op();
        endif;
      endif;
    elsif free_stash() = STASH then
      finish_op();
    elsif sram_free then
      if guard(0) then
        start_walk(op_key, op_data, free_stash(), false);
      endif;
    endif;

  case walk:
    if sram_free then
      t := walk_table;
      if guard(t) then
        j := first_free(t);
        if j < SLOTS & VARIANT = 1 & stash[walk_entry].valid then
          early_victim.valid := true;
          early_victim.key := stash[walk_entry].key;
          early_victim.data := stash[walk_entry].data;
          clear_stash_entry(walk_entry);
        elsif j < SLOTS & VARIANT = 1 then
          slots := image[t].slots;
          slots[j] := early_victim;
          write_bucket(t, slots);
          undefine early_victim;
          finish_op();
        elsif j < SLOTS then
          slots := image[t].slots;
          slots[j].valid := true;
          slots[j].key := stash[walk_entry].key;
          slots[j].data := stash[walk_entry].data;
          write_bucket(t, slots);
          clear_stash_entry(walk_entry);
          finish_op();
        elsif (walk_retry & moves = RETRY_MOVES) | moves = MOVES then
          stash[walk_entry].parked := true;
          finish_op();
        else
          slots := image[t].slots;
          victim := slots[turn];
          slots[turn].valid := true;
          slots[turn].key := stash[walk_entry].key;
          slots[turn].data := stash[walk_entry].data;
          read_image(1 - t, bucket_of(victim.key, 1 - t));
          write_bucket(t, slots);
          set_stash_entry(walk_entry, victim.key, victim.data, false);
          turn := (turn + 1) % SLOTS;
          walk_table := 1 - t;
          moves := moves + 1;
        endif;
      endif;
    endif;

  case place_parked:
    e := STASH;
    for p: stash_t do
      if stash[p].valid & e = STASH then
        if stash[p].parked & bucket_of(stash[p].key, freed_table) = freed_bucket then
          e := p;
        endif;
      endif;
    endfor;
    if e = STASH then
      phase := retry_pick;
    elsif sram_free then
      t := freed_table;
      if guard(t) then
        j := first_free(t);
        if j = SLOTS then
          error "freed bucket has no free slot";
        endif;
        slots := image[t].slots;
        slots[j].valid := true;
        slots[j].key := stash[e].key;
        slots[j].data := stash[e].data;
        write_bucket(t, slots);
        clear_stash_entry(e);
        phase := retry_pick;
      endif;
    endif;

  -- after a delete, one other parked entry in turn gets a new walk
  case retry_pick:
    e := STASH;
    for i: 0..STASH-1 do
      if e = STASH then
        if stash[(retry_pointer + i) % STASH].valid then
          if stash[(retry_pointer + i) % STASH].parked then
            e := (retry_pointer + i) % STASH;
          endif;
        endif;
      endif;
    endfor;
    if e = STASH then
      finish_op();
    else
      retry_pointer := (e + 1) % STASH;
      walk_entry := e;
      drop_images();
      phase := retry_search;
    endif;

  case retry_decide:
    t := 0;
    if first_free(0) = SLOTS then
      t := 1;
    endif;
    if sram_free then
      if first_free(t) < SLOTS then
        if guard(t) then
          slots := image[t].slots;
          j := first_free(t);
          slots[j].valid := true;
          slots[j].key := stash[walk_entry].key;
          slots[j].data := stash[walk_entry].data;
          write_bucket(t, slots);
          clear_stash_entry(walk_entry);
          finish_op();
        endif;
      elsif guard(0) then
        k := stash[walk_entry].key;
        start_walk(k, stash[walk_entry].data, walk_entry, true);
      endif;
    endif;
  endswitch;
end;

ruleset h: 0..1 do
startstate "after clear"
begin
  hash_choice := h;
  for t: table_t do
    for b: bucket_t do
      for j: slot_t do
        memory[t][b][j].valid := false;
        undefine memory[t][b][j].key;
        undefine memory[t][b][j].data;
      endfor;
    endfor;
  endfor;
  for e: stash_t do
    stash[e].valid := false;
    undefine stash[e].parked;
    undefine stash[e].key;
    undefine stash[e].data;
  endfor;
  pipe_valid := false;
  undefine pipe_key;
  undefine pipe_value;
  undefine pipe_dirty;
  undefine pipe_expect_old;
  undefine pipe_expect_new;
  held_valid := false;
  undefine held_key;
  undefine held_value;
  phase := idle;
  undefine op_kind;
  undefine op_key;
  undefine op_data;
  drop_images();
  undefine last_written;
  undefine walk_entry;
  undefine walk_table;
  undefine moves;
  undefine walk_retry;
  turn := 0;
  undefine early_victim;
  retry_pointer := 0;
  undefine freed_table;
  undefine freed_bucket;
  for k: key_t do
    reference[k] := 0;
  endfor;
  undefine op_old;
  undefine op_new;
  undefine op_new_seen;
  undefine wrote;
end;
end;

ruleset kind: op_kind_t do
ruleset k: key_t do
ruleset d: data_t do
  rule "operation reaches the engine"
    phase = idle & (kind != delete | d = 0)
  ==>
  begin
    op_kind := kind;
    op_key := k;
    op_data := d;
    op_old := reference[k];
    switch kind
    case create:
      if reference[k] = 0 then
        op_new := d + 1;
      else
        op_new := reference[k];
      endif;
    case modify:
      if reference[k] = 0 then
        op_new := 0;
      else
        op_new := d + 1;
      endif;
    case delete:
      op_new := 0;
    endswitch;
    op_new_seen := false;
    phase := search;
  end;
end;
end;
end;

-- one clock cycle; the queue head offers lookup key l, or none (l = KEYS)
ruleset l: lookup_choice_t do
  rule "cycle"
    true
  ==>
  var answer: value_t;
  var load_held: boolean;
  var next_valid: boolean;
  var next_key: key_t;
  var next_value: value_t;
  var next_old: value_t;
  var next_new: value_t;
  var sram_free: boolean;
  begin
    wrote := false;
    load_held := false;
    sram_free := true;
    next_valid := false;

    -- compare stage
    if pipe_valid then
      answer := combine(pipe_value, stash_value(pipe_key));
      check_answer(pipe_key, answer, pipe_expect_old, pipe_expect_new);
      load_held := !pipe_dirty;
    endif;

    -- issue stage
    if l < KEYS then
      if held_valid & held_key = l then
        check_answer(l, held_value, reference[l], reference[l]);
      else
        sram_free := false;
        next_valid := true;
        next_key := l;
        next_value := sram_value(l);
        if op_active(l) then
          next_old := op_old;
          next_new := op_new;
        else
          next_old := reference[l];
          next_new := reference[l];
        endif;
      endif;
    endif;

    -- engine
    engine_step(sram_free);

    -- edge
    if load_held & (!wrote | VARIANT = 3) then
      held_valid := true;
      held_key := pipe_key;
      held_value := answer;
    elsif wrote then
      held_valid := false;
      undefine held_key;
      undefine held_value;
    endif;
    pipe_valid := next_valid;
    if next_valid then
      pipe_key := next_key;
      pipe_value := next_value;
      pipe_dirty := wrote;
      pipe_expect_old := next_old;
      pipe_expect_new := next_new;
    else
      undefine pipe_key;
      undefine pipe_value;
      undefine pipe_dirty;
          undefine pipe_expect_old;
      undefine pipe_expect_new;
    endif;
    undefine wrote;
  end;
end;

invariant "no duplicate key"
  forall k: key_t do places(k) <= 1 end;

invariant "every key not under an operation is in exactly one place, or none if absent"
  VARIANT = 1
  | forall k: key_t do
    op_active(k) | (reference[k] = 0 -> places(k) = 0) & (reference[k] != 0 -> places(k) = 1)
  end;

invariant "keys sit only in their own buckets"
  forall t: table_t do forall b: bucket_t do forall j: slot_t do
    memory[t][b][j].valid -> bucket_of(memory[t][b][j].key, t) = b
  end end end;

invariant "held result never stale"
  held_valid -> held_value = combine(sram_value(held_key), stash_value(held_key));

liveness "engine finishes every operation"
  phase = idle;
