package upp_ref_model;

  import upp_pkg::*;

  typedef bit [65:0] key_t;

  typedef struct packed {
    bit        present;
    bit [21:0] session;
    bit [5:0]  qos;
  } entry_t;

  localparam int BUCKET_PAIR_SLOTS = 8;

  function automatic key_t make_key(input bit [1:0] key_type, input bit [63:0] key);
    return {key_type, key};
  endfunction

  function automatic bit [18:0] key_hash(input key_t key);
    return h3_hash(key[65:64], key[63:0]);
  endfunction

  function automatic string key_text(input key_t key);
    return $sformatf("type %0d key %016h", key[65:64], key[63:0]);
  endfunction

  // the insert engine of every shard at operation level, as the chapter on the shard pipeline and insert engine
  // fixes it: where each key sits (slot or stash entry), the victim counter and the retry pointer. Operations of
  // one shard take effect in event order, so the model is exact whenever the block is quiet.
  class engine_model;

    key_t slot_key [SHARDS][2][256][4];
    bit slot_used [SHARDS][2][256][4];
    bit stash_valid [SHARDS][STASH_DEPTH];
    bit stash_parked [SHARDS][STASH_DEPTH];
    key_t stash_key [SHARDS][STASH_DEPTH];
    bit [1:0][7:0] stash_buckets [SHARDS][STASH_DEPTH];
    bit [1:0] victim_counter [SHARDS];
    int retry_pointer [SHARDS];
    longint outcome_count [5];
    int placements [SHARDS];
    int retries [SHARDS];
    // distances from the retry pointer at which a retry found its parked entry, by the entry's parity
    bit [STASH_DEPTH-1:0] retry_offsets [SHARDS][2];

    function new();
      clear();
    endfunction

    function void clear();
      for (int shard = 0; shard < SHARDS; shard++) begin
        for (int table_index = 0; table_index < 2; table_index++) begin
          for (int bucket = 0; bucket < 256; bucket++) begin
            for (int slot = 0; slot < 4; slot++) begin
              slot_used[shard][table_index][bucket][slot] = 1'b0;
              slot_key[shard][table_index][bucket][slot] = '0;
            end
          end
        end
        for (int entry = 0; entry < STASH_DEPTH; entry++) begin
          stash_valid[shard][entry] = 1'b0;
          stash_parked[shard][entry] = 1'b0;
          stash_key[shard][entry] = '0;
          stash_buckets[shard][entry] = '0;
        end
        victim_counter[shard] = 2'd0;
        retry_pointer[shard] = 0;
        placements[shard] = 0;
        retries[shard] = 0;
        retry_offsets[shard][0] = '0;
        retry_offsets[shard][1] = '0;
      end
      for (int index = 0; index < 5; index++) begin
        outcome_count[index] = 0;
      end
    endfunction

    function bit [1:0][7:0] buckets_of(input key_t key);
      bit [18:0] hash_value;
      hash_value = key_hash(key);
      return {hash_value[18:11], hash_value[10:3]};
    endfunction

    // lowest free slot, or -1
    function int free_slot(input int shard, input int table_index, input int bucket);
      for (int slot = 0; slot < 4; slot++) begin
        if (!slot_used[shard][table_index][bucket][slot]) begin
          return slot;
        end
      end
      return -1;
    endfunction

    function void put(input int shard, input int table_index, input int bucket, input int slot, input key_t key);
      slot_used[shard][table_index][bucket][slot] = 1'b1;
      slot_key[shard][table_index][bucket][slot] = key;
    endfunction

    function int stash_index(input int shard, input key_t key);
      for (int entry = 0; entry < STASH_DEPTH; entry++) begin
        if (stash_valid[shard][entry] && stash_key[shard][entry] == key) begin
          return entry;
        end
      end
      return -1;
    endfunction

    // subtable * 4 + slot of the key in its buckets, or -1
    function int table_place(input int shard, input key_t key);
      bit [1:0][7:0] buckets;
      buckets = buckets_of(key);
      for (int table_index = 0; table_index < 2; table_index++) begin
        for (int slot = 0; slot < 4; slot++) begin
          if (slot_used[shard][table_index][buckets[table_index]][slot]
              && slot_key[shard][table_index][buckets[table_index]][slot] == key) begin
            return 4 * table_index + slot;
          end
        end
      end
      return -1;
    endfunction

    function bit present(input key_t key);
      bit [18:0] hash_value;
      int shard;
      hash_value = key_hash(key);
      shard = int'(hash_value[2:0]);
      return table_place(shard, key) >= 0 || stash_index(shard, key) >= 0;
    endfunction

    function bit in_stash(input key_t key);
      bit [18:0] hash_value;
      hash_value = key_hash(key);
      return stash_index(int'(hash_value[2:0]), key) >= 0;
    endfunction

    function int parked_count(input int shard);
      int count;
      count = 0;
      for (int entry = 0; entry < STASH_DEPTH; entry++) begin
        count += int'(stash_parked[shard][entry]);
      end
      return count;
    endfunction

    // a walk from subtable 0 with the key of stash entry `entry`, at most `limit` bucket writes; returns 1 if the
    // last victim stays parked
    function bit walk(input int shard, input key_t key, input int entry, input int limit);
      int table_index;
      int bucket;
      int slot;
      int moves;
      key_t moving;
      key_t victim;
      bit [1:0][7:0] victim_buckets;
      moving = key;
      table_index = 0;
      victim_buckets = buckets_of(key);
      bucket = victim_buckets[0];
      moves = 0;
      forever begin
        slot = int'(victim_counter[shard]);
        victim = slot_key[shard][table_index][bucket][slot];
        put(shard, table_index, bucket, slot, moving);
        victim_counter[shard] = victim_counter[shard] + 2'd1;
        moves++;
        victim_buckets = buckets_of(victim);
        stash_valid[shard][entry] = 1'b1;
        stash_parked[shard][entry] = moves == limit;
        stash_key[shard][entry] = victim;
        stash_buckets[shard][entry] = victim_buckets;
        if (moves == limit) begin
          return 1'b1;
        end
        table_index = 1 - table_index;
        bucket = victim_buckets[table_index];
        slot = free_slot(shard, table_index, bucket);
        if (slot >= 0) begin
          put(shard, table_index, bucket, slot, victim);
          stash_valid[shard][entry] = 1'b0;
          stash_parked[shard][entry] = 1'b0;
          return 1'b0;
        end
        moving = victim;
      end
    endfunction

    // a parked entry written into the bucket that a delete freed, then one other parked entry retried in turn
    function void after_delete(input int shard, input int table_index, input int bucket);
      int found;
      int slot;
      int pick;
      key_t key;
      bit [1:0][7:0] buckets;
      found = -1;
      for (int entry = 0; entry < STASH_DEPTH; entry++) begin
        if (stash_parked[shard][entry] && stash_buckets[shard][entry][table_index] == bucket) begin
          found = entry;
          break;
        end
      end
      if (found >= 0) begin
        slot = free_slot(shard, table_index, bucket);
        put(shard, table_index, bucket, slot, stash_key[shard][found]);
        stash_valid[shard][found] = 1'b0;
        stash_parked[shard][found] = 1'b0;
        placements[shard]++;
      end
      pick = -1;
      for (int offset = 0; offset < STASH_DEPTH; offset++) begin
        if (stash_parked[shard][(retry_pointer[shard] + offset) % STASH_DEPTH]) begin
          pick = (retry_pointer[shard] + offset) % STASH_DEPTH;
          break;
        end
      end
      if (pick < 0) begin
        return;
      end
      retry_offsets[shard][pick % 2][(pick - retry_pointer[shard] + STASH_DEPTH) % STASH_DEPTH] = 1'b1;
      retry_pointer[shard] = (pick + 1) % STASH_DEPTH;
      retries[shard]++;
      key = stash_key[shard][pick];
      buckets = stash_buckets[shard][pick];
      for (int side = 0; side < 2; side++) begin
        slot = free_slot(shard, side, buckets[side]);
        if (slot >= 0) begin
          put(shard, side, buckets[side], slot, key);
          stash_valid[shard][pick] = 1'b0;
          stash_parked[shard][pick] = 1'b0;
          return;
        end
      end
      void'(walk(shard, key, pick, RETRY_MOVE_LIMIT));
    endfunction

    function bit [2:0] operate(input bit [1:0] opcode, input key_t key);
      bit [18:0] hash_value;
      bit [1:0][7:0] buckets;
      int shard;
      int place;
      int entry;
      int slot;
      bit [2:0] outcome;
      hash_value = key_hash(key);
      shard = int'(hash_value[2:0]);
      buckets = buckets_of(key);
      place = table_place(shard, key);
      entry = stash_index(shard, key);
      outcome = OUTCOME_DONE;
      case (opcode)
        OP_CREATE: begin
          if (place >= 0 || entry >= 0) begin
            outcome = OUTCOME_DUPLICATE;
          end else begin
            outcome = OUTCOME_TABLE_FULL;
            for (int side = 0; side < 2; side++) begin
              slot = free_slot(shard, side, buckets[side]);
              if (slot >= 0) begin
                put(shard, side, buckets[side], slot, key);
                outcome = OUTCOME_DONE;
                break;
              end
            end
            if (outcome == OUTCOME_TABLE_FULL) begin
              for (int index = 0; index < STASH_DEPTH; index++) begin
                if (!stash_valid[shard][index]) begin
                  outcome = walk(shard, key, index, MOVE_LIMIT) ? OUTCOME_PARKED : OUTCOME_DONE;
                  break;
                end
              end
            end
          end
        end
        OP_MODIFY: begin
          if (place < 0 && entry < 0) begin
            outcome = OUTCOME_NOT_FOUND;
          end
        end
        OP_DELETE: begin
          if (place >= 0) begin
            slot_used[shard][place / 4][buckets[place / 4]][place % 4] = 1'b0;
            after_delete(shard, place / 4, buckets[place / 4]);
          end else if (entry >= 0) begin
            stash_valid[shard][entry] = 1'b0;
            stash_parked[shard][entry] = 1'b0;
          end else begin
            outcome = OUTCOME_NOT_FOUND;
          end
        end
        default: outcome = OUTCOME_NOT_FOUND;
      endcase
      outcome_count[outcome]++;
      return outcome;
    endfunction

  endclass

  // sessions per key as the event link defines them. Each key keeps its states in event order, because a
  // lookup that runs while an operation on its key is pending may see the key before or after it.
  class session_model;

    entry_t history [key_t][$];
    longint history_cycle [key_t][$];
    int floor_index [key_t];

    key_t known_keys [$];
    key_t shard_keys [SHARDS][$];
    bit known [key_t];

    // keys that share one full hash (shard and both buckets) fill their eight slots and then park
    bit group_hash [bit [18:0]];
    int group_count [bit [18:0]];
    int parked [SHARDS];

    longint outcome_count [5];
    longint events_accepted;
    longint events_ignored;
    longint events_dropped;
    longint op_invalid;
    longint ops_total;
    longint shard_ops [SHARDS];

    // an operation older than this many cycles at a lookup's acceptance must be visible (0: no bound)
    longint settle_cycles;

    // the exact engine model, fed only by runs that start from an empty table and track every operation
    engine_model engine;
    bit engine_on;
    bit [2:0] engine_outcome;

    function new();
      settle_cycles = 0;
      engine = new();
      engine_on = 1'b0;
      clear_table();
    endfunction

    // methods rather than package functions, so that the hash is not copied into every caller
    function bit [18:0] hash_of(input key_t key);
      return key_hash(key);
    endfunction

    function int shard_of(input key_t key);
      bit [18:0] hash_value;
      hash_value = hash_of(key);
      return int'(hash_value[2:0]);
    endfunction

    function void clear_counts();
      for (int index = 0; index < 5; index++) begin
        outcome_count[index] = 0;
      end
      events_accepted = 0;
      events_ignored = 0;
      events_dropped = 0;
      op_invalid = 0;
      ops_total = 0;
    endfunction

    function void clear_table();
      history.delete();
      history_cycle.delete();
      floor_index.delete();
      group_count.delete();
      engine.clear();
      for (int shard = 0; shard < SHARDS; shard++) begin
        parked[shard] = 0;
        shard_ops[shard] = 0;
      end
      clear_counts();
    endfunction

    function void note_known(input key_t key);
      if (!known.exists(key)) begin
        known[key] = 1'b1;
        known_keys.push_back(key);
        shard_keys[shard_of(key)].push_back(key);
      end
    endfunction

    function void add_group(input bit [18:0] hash_value);
      group_hash[hash_value] = 1'b1;
      if (!group_count.exists(hash_value)) begin
        group_count[hash_value] = 0;
      end
    endfunction

    function entry_t current(input key_t key);
      if (history.exists(key)) begin
        return history[key][$];
      end
      return '0;
    endfunction

    function bit is_present(input key_t key);
      entry_t value;
      value = current(key);
      return value.present;
    endfunction

    function void push_state(input key_t key, input entry_t value, input longint cycle);
      if (!history.exists(key)) begin
        history[key] = {};
        history_cycle[key] = {};
        history[key].push_back('0);
        history_cycle[key].push_back(0);
        floor_index[key] = 0;
      end
      history[key].push_back(value);
      history_cycle[key].push_back(cycle);
    endfunction

    // one per-key operation in event order, returning its outcome
    function bit [2:0] key_operation(input bit [1:0] opcode, input key_t key, input bit [21:0] session,
                                     input bit [5:0] qos, input longint cycle);
      entry_t now;
      entry_t next;
      bit [18:0] hash_value;
      int shard;
      bit [2:0] outcome;
      now = current(key);
      hash_value = hash_of(key);
      shard = int'(hash_value[2:0]);
      shard_ops[shard]++;
      next.present = 1'b1;
      next.session = session;
      next.qos = qos;
      outcome = OUTCOME_DONE;
      if (engine_on) begin
        engine_outcome = engine.operate(opcode, key);
      end
      case (opcode)
        OP_CREATE: begin
          if (now.present) begin
            outcome = OUTCOME_DUPLICATE;
          end else begin
            if (group_hash.exists(hash_value)) begin
              if (group_count[hash_value] >= BUCKET_PAIR_SLOTS) begin
                if (parked[shard] < STASH_DEPTH) begin
                  outcome = OUTCOME_PARKED;
                  parked[shard]++;
                end else begin
                  outcome = OUTCOME_TABLE_FULL;
                end
              end
              if (outcome != OUTCOME_TABLE_FULL) begin
                group_count[hash_value]++;
              end
            end
            // outside the groups, the engine rules decide a create that a full table rejects or that parks
            if (engine_on && !group_hash.exists(hash_value)) begin
              outcome = engine_outcome;
            end
            if (outcome != OUTCOME_TABLE_FULL) begin
              push_state(key, next, cycle);
              note_known(key);
            end
          end
        end
        OP_MODIFY: begin
          if (now.present) begin
            push_state(key, next, cycle);
          end else begin
            outcome = OUTCOME_NOT_FOUND;
          end
        end
        default: begin
          if (now.present) begin
            push_state(key, '0, cycle);
            if (group_hash.exists(hash_value)) begin
              // a parked key leaves the stash, or moves into the slot that the delete freed
              if (group_count[hash_value] > BUCKET_PAIR_SLOTS) begin
                parked[shard]--;
              end
              group_count[hash_value]--;
            end
          end else begin
            outcome = OUTCOME_NOT_FOUND;
          end
        end
      endcase
      outcome_count[outcome]++;
      ops_total++;
      return outcome;
    endfunction

    function void apply_event(input bit [127:0] word, input longint cycle);
      bit [1:0] opcode;
      bit [1:0] ue_type;
      opcode = word[127:126];
      ue_type = word[97:96];
      events_accepted++;
      if (opcode == 2'd3) begin
        events_ignored++;
        return;
      end
      void'(key_operation(opcode, make_key(TYPE_TEID, {32'd0, word[95:64]}), word[125:104], word[103:98], cycle));
      if (ue_type == TYPE_IPV4 || ue_type == TYPE_IPV6) begin
        void'(key_operation(opcode, make_key(ue_type, word[63:0]), word[125:104], word[103:98], cycle));
      end else begin
        op_invalid++;
      end
    endfunction

    function bit is_latest(input key_t key, input int low);
      return history.exists(key) && low == history[key].size() - 1;
    endfunction

    // a create that the table rejected, found out later by a lookup
    function void resolve_rejected(input key_t key);
      history[key] = {};
      history_cycle[key] = {};
      history[key].push_back('0);
      history_cycle[key].push_back(0);
      floor_index[key] = 0;
      outcome_count[OUTCOME_DONE]--;
      outcome_count[OUTCOME_TABLE_FULL]++;
    endfunction

    // every operation sent so far has taken effect
    function void settle_all();
      foreach (history[key]) begin
        floor_index[key] = history[key].size() - 1;
      end
    endfunction

    function int lookup_floor(input key_t key, input longint accept_cycle);
      int low;
      if (!history.exists(key)) begin
        return 0;
      end
      low = floor_index[key];
      if (settle_cycles > 0) begin
        for (int index = history[key].size() - 1; index > low; index--) begin
          if (history_cycle[key][index] + settle_cycles <= accept_cycle) begin
            low = index;
            break;
          end
        end
      end
      return low;
    endfunction

    function bit entry_matches(input entry_t value, input bit hit, input bit [21:0] session, input bit [5:0] qos);
      if (!value.present) begin
        return !hit && session == 0 && qos == 0;
      end
      return hit && session == value.session && qos == value.qos;
    endfunction

    // index of the earliest allowed state that the result matches, or -1
    function int lookup_check(input key_t key, input int low, input bit hit, input bit [21:0] session,
                              input bit [5:0] qos);
      if (key[65:64] == TYPE_INVALID || !history.exists(key)) begin
        return entry_matches('0, hit, session, qos) ? 0 : -1;
      end
      for (int index = low; index < history[key].size(); index++) begin
        if (entry_matches(history[key][index], hit, session, qos)) begin
          if (index > floor_index[key]) begin
            floor_index[key] = index;
          end
          return index;
        end
      end
      return -1;
    endfunction

    function string allowed_text(input key_t key, input int low);
      string text;
      entry_t value;
      if (!history.exists(key)) begin
        return "miss";
      end
      text = "";
      for (int index = low; index < history[key].size(); index++) begin
        value = history[key][index];
        if (value.present) begin
          text = {text, $sformatf(" hit session %0h qos %0h", value.session, value.qos)};
        end else begin
          text = {text, " miss"};
        end
      end
      return text;
    endfunction

  endclass

endpackage
