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

    function new();
      settle_cycles = 0;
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
