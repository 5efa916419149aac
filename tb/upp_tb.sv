module upp_tb;

  import upp_pkg::*;
  import upp_ref_model::*;
  import pvt_sensor_model_pkg::*;

  // run settings
  string test_name;
  int unsigned seed;
  real period_ns;
  real ref_period_ns;
  real ref_phase_ns;
  real watchdog_us;

  // an output is at edge N when the bench samples it there, so a register that changes at edge N - 1 is
  // counted at edge N. Latencies, windows and acknowledges are counted that way. EDGE_SHIFT = 1 counts
  // instead the edge at which the register changes.
  localparam int EDGE_SHIFT = 0;
  localparam int CORE_RESET_EFFECT_EDGES = 3;
  localparam int REF_RESET_EFFECT_EDGES = 4;
  localparam int REF_ACK_EDGES = 3 + EDGE_SHIFT;
  localparam int CORE_ACK_EDGES_MAX = 9 + EDGE_SHIFT;
  localparam int RESYNC_FALL_EDGES = 2 + EDGE_SHIFT;
  localparam int RESYNC_LOW_CYCLES = 16 + EDGE_SHIFT;
  localparam int RISE_MIN = 258;
  localparam int RISE_MAX = 270;
  localparam int LATENCY_NOMINAL = 10;
  localparam int LATENCY_LIMIT = 13;
  localparam int HOLDOFF_CYCLES = 160;
  localparam int CONVERSION_MAX = 128;

  // register addresses
  localparam bit [7:0] ADDR_ID = 8'h00;
  localparam bit [7:0] ADDR_SCRATCH = 8'h01;
  localparam bit [7:0] ADDR_STATUS = 8'h02;
  localparam bit [7:0] ADDR_CONTROL = 8'h03;
  localparam bit [7:0] ADDR_LOOKUP_HIT = 8'h04;
  localparam bit [7:0] ADDR_LOOKUP_MISS = 8'h06;
  localparam bit [7:0] ADDR_STASH_HIT = 8'h08;
  localparam bit [7:0] ADDR_EVT_ACCEPTED = 8'h10;
  localparam bit [7:0] ADDR_EVT_IGNORED = 8'h11;
  localparam bit [7:0] ADDR_EVT_DROPPED = 8'h12;
  localparam bit [7:0] ADDR_OP_DONE = 8'h13;
  localparam bit [7:0] ADDR_OP_DUPLICATE = 8'h14;
  localparam bit [7:0] ADDR_OP_NOT_FOUND = 8'h15;
  localparam bit [7:0] ADDR_OP_TABLE_FULL = 8'h16;
  localparam bit [7:0] ADDR_OP_PARKED = 8'h17;
  localparam bit [7:0] ADDR_OP_INVALID = 8'h18;
  localparam bit [7:0] ADDR_HDR_STALL = 8'h19;
  localparam bit [7:0] ADDR_SENSOR_CTRL = 8'h20;
  localparam bit [7:0] ADDR_SENSOR_RESULT = 8'h21;
  localparam bit [31:0] ID_VALUE = 32'h5550_0001;

  // dut ports
  logic core_clk;
  logic ref_clk;
  logic core_rst_n;
  logic ref_rst_n;
  logic [1:0] hdr_valid;
  logic [1:0] hdr_ready;
  logic [79:0] hdr_data [2];
  logic [1:0] res_valid;
  logic [1:0] res_ready;
  logic [47:0] res_data [2];
  logic evt_valid;
  logic [127:0] evt_data;
  logic evt_credit;
  logic evt_link_up;
  logic evt_resync;
  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_error;
  logic scan_en;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  upp_top dut (
    .core_clk(core_clk),
    .ref_clk(ref_clk),
    .core_rst_n(core_rst_n),
    .ref_rst_n(ref_rst_n),
    .hdr0_valid(hdr_valid[0]),
    .hdr0_ready(hdr_ready[0]),
    .hdr0_data(hdr_data[0]),
    .hdr1_valid(hdr_valid[1]),
    .hdr1_ready(hdr_ready[1]),
    .hdr1_data(hdr_data[1]),
    .res0_valid(res_valid[0]),
    .res0_ready(res_ready[0]),
    .res0_data(res_data[0]),
    .res1_valid(res_valid[1]),
    .res1_ready(res_ready[1]),
    .res1_data(res_data[1]),
    .evt_valid(evt_valid),
    .evt_data(evt_data),
    .evt_credit(evt_credit),
    .evt_link_up(evt_link_up),
    .evt_resync(evt_resync),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // random numbers of the bench's own, so that a run repeats on every simulator
  bit [63:0] random_state;

  function automatic bit [63:0] seed_state(input int unsigned value);
    return 64'h9e37_79b9_7f4a_7c15 ^ (64'(value) * 64'h0000_0100_0000_01b3);
  endfunction

  function automatic bit [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic bit [63:0] random64();
    bit [31:0] upper;
    upper = random32();
    return {upper, random32()};
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % limit);
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  // errors and the end of a run
  int errors = 0;
  bit run_over = 1'b0;
  longint cycle = 0;
  longint ref_cycle = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 40) begin
      $display("ERROR: core cycle %0d ref cycle %0d: %s", cycle, ref_cycle, text);
    end
  endfunction

  function automatic void info(input string text);
    $display("INFO: core cycle %0d: %s", cycle, text);
  endfunction

  task automatic finish_run();
    if (run_over) begin
      return;
    end
    run_over = 1'b1;
    if (pvt_sensor_model_pkg::protocol_errors != 0) begin
      fail($sformatf("sensor model saw %0d protocol errors", pvt_sensor_model_pkg::protocol_errors));
    end
    $display("INFO: output signature %016h", signature);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("INFO: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // model and bench state
  session_model model;

  typedef enum int {CORE_RUN, CORE_FALLING, CORE_RESET, CORE_CLEARING} core_state_t;
  typedef enum int {GEN_IDLE, GEN_MIXED, GEN_SHARD, GEN_AVOID, GEN_ONE_KEY, GEN_LIST, GEN_FRESH, GEN_STEADY} gen_mode_t;
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_SPANS} ready_mode_t;
  typedef enum int {AUTO_WORKLOAD, AUTO_FILL, AUTO_SHARD, AUTO_CHURN, AUTO_STEADY} auto_kind_t;

  typedef struct {
    key_t key;
    bit [11:0] tag;
    longint accept_cycle;
    int low;
    bit allow_reject;
    bit probe;
  } lookup_t;

  typedef struct {
    bit [31:0] teid;
    bit [1:0] ue_type;
    bit [63:0] ue_key;
  } event_keys_t;

  core_state_t core_state = CORE_FALLING;
  bit core_checks_on = 1'b0;
  int reset_edges = 0;
  longint release_edge = 0;
  longint last_rise_delay = -1;
  bit link_seen = 1'b0;
  longint link_rise_edge = 0;
  int link_rises = 0;
  int init_pulses_left = 0;
  longint init_first_pulse = 0;
  int credits = 0;
  int block_held = 0;
  bit resync_wait = 1'b0;
  longint resync_edge = -1;
  longint resync_accepted_edge = -1;
  int resync_after_rise = -1;
  longint resync_at_cycle = -1;
  bit resync_link_was_up = 1'b0;
  int resync_count = 0;
  longint credits_returned = 0;
  longint last_credit_edge = 0;

  lookup_t pending [2][$];
  longint head_first_valid [2];
  bit res_hold [2];
  bit [47:0] res_hold_data [2];
  longint last_latency = -1;
  longint max_latency = -1;
  int max_in_flight [2];

  // bench counts, as the counters must show them
  longint bench_hits = 0;
  longint bench_misses = 0;
  longint bench_stash_hits = 0;
  longint bench_stalls = 0;
  longint bench_drops = 0;

  // generators
  gen_mode_t gen_mode [2];
  int gen_rate [2];
  int focus_shard = 0;
  key_t one_key;
  key_t gen_list [$];
  key_t last_key [2];
  bit [11:0] tag_counter [2];
  key_t hdr_queue [2][$];
  bit hdr_during_clear = 1'b0;
  int clear_hold_edges = 10;
  ready_mode_t ready_mode [2];
  int ready_percent [2];
  int ready_span [2];

  bit [127:0] evt_queue [$];
  bit evt_auto = 1'b0;
  auto_kind_t auto_kind = AUTO_WORKLOAD;
  int evt_interval = 0;
  longint evt_due = 0;
  bit evt_reserved = 1'b0;
  bit evt_force_pending = 1'b0;
  bit [127:0] evt_force_word;
  bit evt_expect_drop = 1'b0;
  bit evt_expect_drop_next = 1'b0;
  bit evt_anticipate = 1'b0;
  bit [127:0] evt_anticipate_word;
  bit evt_anticipated_now = 1'b0;
  bit resync_request = 1'b0;
  longint events_sent = 0;
  bit evt_catch_up = 1'b0;
  event_keys_t event_history [$];
  key_t fill_order [$];

  // event pairs of the steady load, present as far as the sender knows
  event_keys_t steady_pairs [$];
  bit steady_delete = 1'b0;

  // lookup window and phase figures
  bit window_open = 1'b0;
  longint window_start = 0;
  longint window_end = 0;
  longint window_lookups = 0;
  longint window_stalls = 0;
  longint window_events = 0;
  longint window_first_event = -1;
  longint window_last_event = -1;
  longint phase_stalls = 0;
  longint phase_events = 0;
  longint shard_lookups [SHARDS];

  // headers accepted in each cycle, bit s for stream s
  bit accept_record = 1'b0;
  bit [1:0] accept_pattern [$];

  // results of probe lookups
  bit probe_mode = 1'b0;
  bit fill_sweep = 1'b0;
  bit probe_hit [key_t];
  bit probe_stash [key_t];
  key_t rejected_keys [$];

  // group keys that share one full hash
  bit [31:0] teid_kernel [$];
  bit [18:0] avoid_hash [$];

  // sensor prediction. The sensor has no reset, so the interface may start a conversion from its power-up
  // state before the ref reset has acted; the first result shows whether it did.
  int unsigned sensor_starts = 0;
  int unsigned sensor_early = 0;
  bit sensor_checked = 1'b0;

  // sampled outputs
  bit [1:0] sample_hdr_ready;
  bit [1:0] sample_res_valid;
  bit [47:0] sample_res_data [2];
  bit sample_credit;
  bit sample_link;

  // next inputs, applied a quarter period after the edge
  bit [1:0] next_hdr_valid;
  bit [79:0] next_hdr_data [2];
  bit [1:0] next_res_ready;
  bit next_evt_valid;
  bit [127:0] next_evt_data;
  bit next_evt_resync;

  // key helpers
  function automatic bit [63:0] random_key_value(input bit [1:0] key_type);
    if (key_type == TYPE_IPV6) begin
      return random64();
    end
    return {32'd0, random32()};
  endfunction

  function automatic bit avoided(input key_t key);
    bit [18:0] hash_value;
    hash_value = model.hash_of(key);
    foreach (avoid_hash[index]) begin
      if (hash_value[2:0] == avoid_hash[index][2:0]
          && (hash_value[10:3] == avoid_hash[index][10:3] || hash_value[18:11] == avoid_hash[index][18:11])) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // a key never used before; shard -1 for any shard, avoid_shard -1 for none
  function automatic key_t fresh_key(input bit [1:0] key_type, input int shard, input int avoid_shard);
    key_t key;
    for (int attempt = 0; attempt < 10000; attempt++) begin
      key = make_key(key_type, random_key_value(key_type));
      if (model.known.exists(key) || avoided(key)) begin
        continue;
      end
      if (shard >= 0 && model.shard_of(key) != shard) begin
        continue;
      end
      if (avoid_shard >= 0 && model.shard_of(key) == avoid_shard) begin
        continue;
      end
      return key;
    end
    fail("no fresh key found");
    return key;
  endfunction

  function automatic bit [1:0] random_ue_type();
    return chance(50) ? TYPE_IPV4 : TYPE_IPV6;
  endfunction

  function automatic bit [127:0] event_word(input bit [1:0] opcode, input bit [21:0] session, input bit [5:0] qos,
                                            input bit [1:0] ue_type, input bit [31:0] teid, input bit [63:0] ue_key);
    return {opcode, session, qos, ue_type, teid, ue_key};
  endfunction

  function automatic bit [127:0] keys_event(input bit [1:0] opcode, input event_keys_t keys);
    return event_word(opcode, 22'(random32()), 6'(random32()), keys.ue_type, keys.teid, keys.ue_key);
  endfunction

  function automatic event_keys_t fresh_event_keys(input int shard, input int avoid_shard);
    event_keys_t keys;
    key_t teid_key;
    key_t ue_key;
    keys.ue_type = random_ue_type();
    teid_key = fresh_key(TYPE_TEID, shard, avoid_shard);
    ue_key = fresh_key(keys.ue_type, shard, avoid_shard);
    keys.teid = teid_key[31:0];
    keys.ue_key = ue_key[63:0];
    return keys;
  endfunction

  function automatic key_t teid_of(input event_keys_t keys);
    return make_key(TYPE_TEID, {32'd0, keys.teid});
  endfunction

  function automatic key_t ue_of(input event_keys_t keys);
    return make_key(keys.ue_type, keys.ue_key);
  endfunction

  // event generators
  function automatic bit [127:0] workload_event();
    event_keys_t keys;
    int choice;
    choice = random_below(100);
    if (event_history.size() < 8 || choice < 50) begin
      keys = fresh_event_keys(-1, -1);
      event_history.push_back(keys);
      return keys_event(OP_CREATE, keys);
    end
    keys = event_history[random_below(event_history.size())];
    if (choice < 70) begin
      return keys_event(OP_MODIFY, keys);
    end
    if (choice < 88) begin
      return keys_event(OP_DELETE, keys);
    end
    if (choice < 94) begin
      keys = fresh_event_keys(-1, -1);
      return keys_event(chance(50) ? OP_MODIFY : OP_DELETE, keys);
    end
    return keys_event(OP_CREATE, keys);
  endfunction

  function automatic bit [127:0] fill_event();
    event_keys_t keys;
    keys = fresh_event_keys(-1, -1);
    event_history.push_back(keys);
    fill_order.push_back(teid_of(keys));
    fill_order.push_back(ue_of(keys));
    return keys_event(OP_CREATE, keys);
  endfunction

  function automatic bit [127:0] shard_event();
    event_keys_t keys;
    keys = fresh_event_keys(focus_shard, -1);
    event_history.push_back(keys);
    return keys_event(OP_CREATE, keys);
  endfunction

  function automatic bit [127:0] churn_event();
    event_keys_t keys;
    int choice;
    choice = random_below(100);
    if (choice < 40 || event_history.size() < 8) begin
      keys = fresh_event_keys(-1, -1);
      event_history.push_back(keys);
      return keys_event(OP_CREATE, keys);
    end
    keys = event_history[random_below(event_history.size())];
    if (choice < 75) begin
      return keys_event(OP_DELETE, keys);
    end
    if (choice < 90) begin
      return keys_event(OP_CREATE, keys);
    end
    return keys_event(OP_MODIFY, keys);
  endfunction

  // a TEID and a UE key in different shards, both noted as used at once so that a batch has no repeat
  function automatic event_keys_t split_event_keys();
    event_keys_t keys;
    key_t teid_key;
    key_t ue_key;
    keys.ue_type = random_ue_type();
    teid_key = fresh_key(TYPE_TEID, -1, -1);
    ue_key = fresh_key(keys.ue_type, -1, model.shard_of(teid_key));
    model.note_known(teid_key);
    model.note_known(ue_key);
    keys.teid = teid_key[31:0];
    keys.ue_key = ue_key[63:0];
    return keys;
  endfunction

  function automatic bit [127:0] steady_create();
    event_keys_t keys;
    keys = split_event_keys();
    steady_pairs.push_back(keys);
    event_history.push_back(keys);
    return keys_event(OP_CREATE, keys);
  endfunction

  // deletes of present pairs and creates of fresh ones in turn
  function automatic bit [127:0] steady_event();
    event_keys_t keys;
    int index;
    steady_delete = !steady_delete;
    if (!steady_delete || steady_pairs.size() == 0) begin
      return steady_create();
    end
    index = random_below(steady_pairs.size());
    keys = steady_pairs[index];
    steady_pairs[index] = steady_pairs[steady_pairs.size() - 1];
    steady_pairs.pop_back();
    return keys_event(OP_DELETE, keys);
  endfunction

  function automatic bit [127:0] next_auto_event();
    case (auto_kind)
      AUTO_FILL: return fill_event();
      AUTO_SHARD: return shard_event();
      AUTO_CHURN: return churn_event();
      AUTO_STEADY: return steady_event();
      default: return workload_event();
    endcase
  endfunction

  // lookup key generators
  function automatic key_t mixed_key();
    int choice;
    choice = random_below(100);
    if (choice < 75 && model.known_keys.size() > 0) begin
      return model.known_keys[random_below(model.known_keys.size())];
    end
    if (choice < 78) begin
      return make_key(TYPE_INVALID, random64());
    end
    return fresh_key(2'(random_below(3)), -1, -1);
  endfunction

  // three in four from the present pairs, the rest fresh
  function automatic key_t steady_key();
    event_keys_t keys;
    if (random_below(4) != 0 && steady_pairs.size() > 0) begin
      keys = steady_pairs[random_below(steady_pairs.size())];
      return chance(50) ? teid_of(keys) : ue_of(keys);
    end
    return fresh_key(2'(random_below(3)), -1, -1);
  endfunction

  function automatic key_t shard_key(input int stream);
    key_t key;
    for (int attempt = 0; attempt < 4; attempt++) begin
      if (chance(60) && model.shard_keys[focus_shard].size() > 0) begin
        key = model.shard_keys[focus_shard][random_below(model.shard_keys[focus_shard].size())];
      end else begin
        key = fresh_key(2'(random_below(3)), focus_shard, -1);
      end
      if (key != last_key[stream]) begin
        return key;
      end
    end
    return fresh_key(TYPE_TEID, focus_shard, -1);
  endfunction

  function automatic key_t avoid_key();
    key_t key;
    for (int attempt = 0; attempt < 8; attempt++) begin
      if (model.known_keys.size() == 0) begin
        break;
      end
      key = model.known_keys[random_below(model.known_keys.size())];
      if (model.shard_of(key) != focus_shard) begin
        return key;
      end
    end
    return fresh_key(2'(random_below(3)), -1, focus_shard);
  endfunction

  function automatic bit [79:0] header_word(input int stream, input key_t key);
    bit [1:0] reserved;
    reserved = 2'(random32());
    tag_counter[stream] = tag_counter[stream] + 12'd1;
    return {reserved, key[65:64], key[63:0], tag_counter[stream]};
  endfunction

  function automatic bit headers_allowed();
    if (core_state == CORE_RUN || core_state == CORE_FALLING) begin
      return 1'b1;
    end
    return core_state == CORE_CLEARING && hdr_during_clear && cycle >= release_edge + clear_hold_edges;
  endfunction

  function automatic bit events_allowed_early();
    return core_state == CORE_CLEARING && cycle >= release_edge + clear_hold_edges;
  endfunction

  // result check
  function automatic void check_result(input int stream, input bit [47:0] word);
    lookup_t head;
    bit hit;
    bit [21:0] session;
    bit [5:0] qos;
    bit stash;
    int matched;
    if (pending[stream].size() == 0) begin
      fail($sformatf("stream %0d result %012h without a header", stream, word));
      return;
    end
    head = pending[stream].pop_front();
    hit = word[47];
    session = word[46:25];
    qos = word[24:19];
    stash = word[18];
    if (word[11:0] != head.tag || word[13:12] != head.key[65:64]) begin
      fail($sformatf("stream %0d result tag %03h type %0d, expected tag %03h type %0d (order or echo)", stream,
                     word[11:0], word[13:12], head.tag, head.key[65:64]));
    end
    if (word[17:14] != 4'd0) begin
      fail($sformatf("stream %0d result zero field %0h", stream, word[17:14]));
    end
    if (!hit && (stash || session != 0 || qos != 0)) begin
      fail($sformatf("stream %0d miss with session %0h qos %0h stash %0d", stream, session, qos, stash));
    end
    if (hit) begin
      bench_hits++;
    end else begin
      bench_misses++;
    end
    if (stash) begin
      bench_stash_hits++;
    end
    if (head.allow_reject && !hit && model.is_present(head.key) && model.is_latest(head.key, head.low)) begin
      model.resolve_rejected(head.key);
      rejected_keys.push_back(head.key);
      head.low = 0;
    end
    matched = model.lookup_check(head.key, head.low, hit, session, qos);
    if (matched < 0) begin
      fail($sformatf("stream %0d lookup %s accepted at %0d: result hit %0d session %0h qos %0h, allowed:%s", stream,
                     key_text(head.key), head.accept_cycle, hit, session, qos, model.allowed_text(head.key, head.low)));
    end
    if (head.probe) begin
      probe_hit[head.key] = hit;
      probe_stash[head.key] = stash;
    end
    last_latency = head_first_valid[stream] - EDGE_SHIFT - head.accept_cycle;
    if (last_latency > max_latency) begin
      max_latency = last_latency;
    end
    head_first_valid[stream] = -1;
  endfunction

  function automatic void core_reset_effect();
    for (int stream = 0; stream < 2; stream++) begin
      pending[stream].delete();
      head_first_valid[stream] = -1;
      res_hold[stream] = 1'b0;
    end
    model.clear_table();
    bench_hits = 0;
    bench_misses = 0;
    bench_stash_hits = 0;
    bench_stalls = 0;
    bench_drops = 0;
    credits = 0;
    block_held = 0;
    init_pulses_left = 0;
    resync_wait = 1'b0;
    resync_edge = -1;
    resync_accepted_edge = -1;
    link_seen = 1'b0;
    evt_expect_drop = 1'b0;
  endfunction

  // everything that happens at a core_clk edge, from the values sampled at the edge
  function automatic void core_edge();
    bit accepted [2];
    bit stall;
    cycle++;
    if (!core_checks_on && core_rst_n) begin
      return;
    end
    sample_hdr_ready = hdr_ready;
    sample_res_valid = res_valid;
    sample_res_data[0] = res_data[0];
    sample_res_data[1] = res_data[1];
    sample_credit = evt_credit;
    sample_link = evt_link_up;

    // reset state
    if (!core_rst_n) begin
      reset_edges++;
      if (core_state == CORE_RUN || core_state == CORE_CLEARING) begin
        core_state = CORE_FALLING;
      end
      if (reset_edges == CORE_RESET_EFFECT_EDGES) begin
        core_state = CORE_RESET;
        core_checks_on = 1'b1;
        core_reset_effect();
      end
    end else if (reset_edges > 0) begin
      if (core_state == CORE_FALLING) begin
        fail("core reset released before it took effect");
      end
      core_state = CORE_CLEARING;
      release_edge = cycle;
      reset_edges = 0;
    end

    if (!core_checks_on) begin
      return;
    end

    // outputs while in reset and clearing
    if (core_state == CORE_RESET || core_state == CORE_CLEARING) begin
      if ($isunknown({hdr_ready, res_valid, evt_credit, evt_link_up})) begin
        fail("control output unknown in reset");
      end
      if (core_state == CORE_CLEARING && (sample_link || sample_hdr_ready != 2'b00)) begin
        if (!sample_link || sample_hdr_ready != 2'b11) begin
          fail($sformatf("hdr ready %b and evt_link_up %0d do not rise together", sample_hdr_ready, sample_link));
        end
        last_rise_delay = cycle - EDGE_SHIFT - release_edge;
        info($sformatf("ready and link-up rose %0d cycles after the first edge with core_rst_n high", last_rise_delay));
        if (last_rise_delay < RISE_MIN || last_rise_delay > RISE_MAX) begin
          fail($sformatf("ready rose %0d cycles after reset release, outside %0d..%0d", last_rise_delay, RISE_MIN, RISE_MAX));
        end
        core_state = CORE_RUN;
      end else begin
        if (sample_hdr_ready != 2'b00 || sample_link) begin
          fail("hdr ready or evt_link_up high in reset");
        end
        if (sample_res_valid != 2'b00) begin
          fail("res valid high in reset or clear");
        end
        if (sample_credit) begin
          fail("evt_credit high in reset or clear");
        end
      end
    end

    if (core_state == CORE_RUN && $isunknown({hdr_ready, res_valid, evt_credit, evt_link_up})) begin
      fail("control output unknown");
    end

    // link and credits
    if (core_state == CORE_RUN || core_state == CORE_FALLING) begin
      if (sample_link && !link_seen) begin
        link_seen = 1'b1;
        link_rises++;
        link_rise_edge = cycle;
        if (resync_accepted_edge >= 0) begin
          if (cycle < resync_accepted_edge + RESYNC_LOW_CYCLES) begin
            fail($sformatf("evt_link_up rose %0d cycles after the resync pulse, at least 16 required",
                           cycle - resync_accepted_edge));
          end
          resync_accepted_edge = -1;
        end
        if (resync_after_rise >= 0) begin
          resync_at_cycle = cycle + resync_after_rise - 1;
          resync_after_rise = -1;
        end
        credits = EVENT_CREDITS;
        init_pulses_left = EVENT_CREDITS;
        block_held = 0;
        resync_wait = 1'b0;
      end else if (!sample_link && link_seen) begin
        link_seen = 1'b0;
        credits = 0;
        if (init_pulses_left != 0) begin
          fail("evt_link_up fell before the initial credits were returned, with no resync pulse");
          init_pulses_left = 0;
        end
      end
      if (sample_credit && !sample_link) begin
        fail("evt_credit pulse while evt_link_up is low");
      end
      if (init_pulses_left > 0) begin
        if (sample_credit) begin
          if (init_pulses_left == EVENT_CREDITS) begin
            if (cycle > link_rise_edge + 1) begin
              fail("first credit after link-up is late");
            end
            init_first_pulse = cycle;
          end else if (cycle != init_first_pulse + (EVENT_CREDITS - init_pulses_left)) begin
            fail("initial credits are not in consecutive cycles");
          end
          init_pulses_left--;
        end else if (init_pulses_left < EVENT_CREDITS || cycle >= link_rise_edge + 1) begin
          fail($sformatf("initial credit return missing a pulse (%0d left)", init_pulses_left));
          init_pulses_left = 0;
        end
      end else if (sample_credit && sample_link) begin
        if (resync_wait) begin
          if (cycle > resync_edge + RESYNC_FALL_EDGES) begin
            fail("credit returned during resync");
          end
        end else begin
          credits++;
          block_held--;
          credits_returned++;
          last_credit_edge = cycle;
          if (credits > EVENT_CREDITS) begin
            fail($sformatf("sender holds %0d credits, above %0d", credits, EVENT_CREDITS));
          end
        end
      end
    end

    // resync timing
    if (resync_edge >= 0 && core_state == CORE_RUN) begin
      if (cycle > resync_edge && cycle < resync_edge + RESYNC_FALL_EDGES && resync_link_was_up && !sample_link) begin
        fail("evt_link_up fell before the second edge after the resync pulse");
      end
      if (cycle == resync_edge + RESYNC_FALL_EDGES && sample_link) begin
        fail("evt_link_up still high on the second edge after the resync pulse");
      end
    end
    if (evt_resync && core_state == CORE_RUN) begin
      resync_edge = cycle;
      resync_link_was_up = sample_link;
      if (sample_link) begin
        resync_accepted_edge = cycle;
      end
      resync_wait = 1'b1;
      resync_count++;
      credits = 0;
    end

    // results, checked before this edge's headers so that their floors see the results
    for (int stream = 0; stream < 2; stream++) begin
      if (core_state == CORE_RUN && res_hold[stream]) begin
        if (!sample_res_valid[stream] || sample_res_data[stream] != res_hold_data[stream]) begin
          fail($sformatf("stream %0d result changed or dropped while valid and not ready", stream));
        end
      end
      if (sample_res_valid[stream] && pending[stream].size() > 0 && head_first_valid[stream] < 0) begin
        head_first_valid[stream] = cycle;
      end
      if (sample_res_valid[stream] && res_ready[stream] && core_state != CORE_RESET) begin
        check_result(stream, sample_res_data[stream]);
      end
      res_hold[stream] = sample_res_valid[stream] && !res_ready[stream];
      res_hold_data[stream] = sample_res_data[stream];
    end

    // headers
    stall = 1'b0;
    for (int stream = 0; stream < 2; stream++) begin
      lookup_t record;
      accepted[stream] = hdr_valid[stream] && sample_hdr_ready[stream];
      if (hdr_valid[stream] && !sample_hdr_ready[stream]) begin
        stall = 1'b1;
      end
      if (accepted[stream]) begin
        if (core_state == CORE_RESET || core_state == CORE_CLEARING) begin
          fail("header accepted in reset");
        end
        if (pending[stream].size() >= ROB_DEPTH) begin
          fail($sformatf("stream %0d accepted a header with %0d lookups in flight", stream, pending[stream].size()));
        end
        record.key = make_key(hdr_data[stream][77:76], hdr_data[stream][75:12]);
        record.tag = hdr_data[stream][11:0];
        record.accept_cycle = cycle;
        record.low = model.lookup_floor(record.key, cycle);
        record.allow_reject = fill_sweep;
        record.probe = probe_mode;
        if (pending[stream].size() == 0) begin
          head_first_valid[stream] = -1;
        end
        pending[stream].push_back(record);
        if (pending[stream].size() > max_in_flight[stream]) begin
          max_in_flight[stream] = pending[stream].size();
        end
        shard_lookups[model.shard_of(record.key)]++;
        last_key[stream] = record.key;
        if (window_open) begin
          window_lookups++;
        end
      end
    end
    if (accept_record) begin
      accept_pattern.push_back({accepted[1], accepted[0]});
    end
    if (stall && (core_state == CORE_RUN || core_state == CORE_CLEARING)) begin
      bench_stalls++;
      phase_stalls++;
      if (window_open) begin
        window_stalls++;
      end
    end

    // events
    if (evt_valid && (core_state == CORE_RUN || core_state == CORE_CLEARING || core_state == CORE_FALLING)) begin
      if (!sample_link || core_state != CORE_RUN || evt_expect_drop) begin
        if (core_state != CORE_FALLING) begin
          bench_drops++;
          model.events_dropped++;
        end
      end else begin
        model.apply_event(evt_data, cycle);
        block_held++;
        phase_events++;
        if (!evt_reserved) begin
          credits--;
          if (credits < 0) begin
            fail("event accepted without a credit");
          end
        end
        if (evt_anticipated_now) begin
          evt_anticipate = 1'b0;
        end
        if (window_open) begin
          window_events++;
          if (window_first_event < 0) begin
            window_first_event = cycle;
          end
          window_last_event = cycle;
        end
      end
    end

    // next headers
    for (int stream = 0; stream < 2; stream++) begin
      key_t key;
      bit generate_one;
      if (core_state == CORE_RESET) begin
        next_hdr_valid[stream] = 1'b0;
      end else if (!hdr_valid[stream] || accepted[stream]) begin
        next_hdr_valid[stream] = 1'b0;
        if (headers_allowed()) begin
          generate_one = 1'b0;
          if (hdr_queue[stream].size() > 0) begin
            key = hdr_queue[stream].pop_front();
            generate_one = 1'b1;
          end else if (gen_mode[stream] != GEN_IDLE && random_below(100) < gen_rate[stream]) begin
            generate_one = 1'b1;
            case (gen_mode[stream])
              GEN_SHARD: key = shard_key(stream);
              GEN_AVOID: key = avoid_key();
              GEN_ONE_KEY: key = one_key;
              GEN_LIST: key = gen_list[random_below(gen_list.size())];
              GEN_FRESH: key = fresh_key(2'(random_below(3)), focus_shard, -1);
              GEN_STEADY: key = steady_key();
              default: key = mixed_key();
            endcase
          end
          if (generate_one) begin
            next_hdr_valid[stream] = 1'b1;
            next_hdr_data[stream] = header_word(stream, key);
          end
        end
      end
    end

    // next result ready
    for (int stream = 0; stream < 2; stream++) begin
      case (ready_mode[stream])
        READY_LOW: next_res_ready[stream] = 1'b0;
        READY_RANDOM: next_res_ready[stream] = chance(ready_percent[stream]);
        READY_SPANS: begin
          if (ready_span[stream] <= 0) begin
            next_res_ready[stream] = !res_ready[stream];
            if (next_res_ready[stream]) begin
              ready_span[stream] = random_range(1, 60);
            end else begin
              ready_span[stream] = chance(30) ? random_range(1, 8) : random_range(40, 300);
            end
          end else begin
            next_res_ready[stream] = res_ready[stream];
          end
          ready_span[stream]--;
        end
        default: next_res_ready[stream] = 1'b1;
      endcase
    end

    // next event, where a resync pulse goes alone and leaves the sender without credits
    next_evt_valid = 1'b0;
    next_evt_resync = 1'b0;
    evt_reserved = 1'b0;
    evt_anticipated_now = 1'b0;
    evt_expect_drop = 1'b0;
    if (resync_at_cycle == cycle) begin
      resync_request = 1'b1;
      resync_at_cycle = -1;
    end
    if (resync_request && core_state == CORE_RUN) begin
      next_evt_resync = 1'b1;
      resync_request = 1'b0;
      resync_wait = 1'b1;
      resync_edge = cycle + 1;
      credits = 0;
      init_pulses_left = 0;
    end else if (evt_force_pending && core_state == CORE_RUN) begin
      next_evt_valid = 1'b1;
      next_evt_data = evt_force_word;
      evt_expect_drop = evt_expect_drop_next;
      evt_force_pending = 1'b0;
      events_sent++;
    end else if (evt_anticipate && !sample_link && (events_allowed_early() || core_state == CORE_RUN)) begin
      next_evt_valid = 1'b1;
      next_evt_data = evt_anticipate_word;
      evt_anticipated_now = 1'b1;
    end else if (core_state == CORE_RUN && link_seen && !resync_wait && credits > 0 && cycle >= evt_due) begin
      if (evt_queue.size() == 0 && evt_auto) begin
        evt_queue.push_back(next_auto_event());
      end
      if (evt_queue.size() > 0) begin
        next_evt_valid = 1'b1;
        next_evt_data = evt_queue.pop_front();
        evt_reserved = 1'b1;
        credits--;
        events_sent++;
        if (evt_interval > 0) begin
          evt_due = evt_due + evt_interval;
          if (!evt_catch_up && evt_due + 4 * evt_interval < cycle) begin
            evt_due = cycle;
          end
        end
      end
    end
    if (evt_anticipated_now) begin
      evt_reserved = 1'b0;
    end

  endfunction

  always @(posedge core_clk) begin
    if (!run_over) begin
      core_edge();
      #(period_ns * 0.25 * 1ns);
      hdr_valid <= next_hdr_valid;
      hdr_data[0] <= next_hdr_data[0];
      hdr_data[1] <= next_hdr_data[1];
      res_ready <= next_res_ready;
      evt_valid <= next_evt_valid;
      evt_data <= next_evt_data;
      evt_resync <= next_evt_resync;
    end
  end

  // signature of every output at every edge, printed at the end so that two builds can be compared
  bit [63:0] signature = 64'd0;

  always @(posedge core_clk) begin
    signature = {signature[62:0], signature[63] ^ signature[61] ^ signature[60] ^ signature[58]}
                ^ {hdr_ready, res_valid, evt_credit, evt_link_up, 58'd0} ^ {16'd0, res_data[1] ^ {res_data[0][23:0], res_data[0][47:24]}};
  end

  always @(posedge ref_clk) begin
    signature = signature ^ {reg_ack, reg_error, 30'd0, reg_rdata};
  end

  // a result is held until it is taken
  for (genvar stream = 0; stream < 2; stream++) begin : result_hold
    assert property (@(posedge core_clk) disable iff (!core_checks_on || core_state != CORE_RUN)
                     res_valid[stream] && !res_ready[stream] |=> res_valid[stream] && $stable(res_data[stream]))
    else fail($sformatf("assertion: stream %0d result not held while valid and not ready", stream));
  end

  always @(posedge core_clk) begin
    assert (credits <= EVENT_CREDITS && block_held <= EVENT_CREDITS)
    else fail($sformatf("assertion: sender credits %0d, events held %0d", credits, block_held));
  end

  // no output may depend combinationally on an input, so each changes only in the time step of its clock's edge
  realtime core_edge_time = -1.0;
  realtime ref_edge_time = -1.0;

  always @(posedge core_clk) begin
    core_edge_time = $realtime;
  end

  always @(hdr_ready or res_valid or res_data[0] or res_data[1] or evt_credit or evt_link_up) begin
    if (core_checks_on && $realtime != core_edge_time) begin
      fail("a core_clk output changed between clock edges");
    end
  end

  bit ref_checks_on = 1'b0;
  int ref_reset_edges = 0;
  longint ref_release_cycle = 0;
  bit reg_busy = 1'b0;
  bit reg_exempt = 1'b0;

  always @(posedge ref_clk) begin
    ref_edge_time = $realtime;
  end

  always @(reg_ack or reg_error or reg_rdata) begin
    if (ref_checks_on && $realtime != ref_edge_time) begin
      fail("a ref_clk output changed between clock edges");
    end
  end

  always @(posedge ref_clk) begin
    ref_cycle++;
    if (!ref_rst_n) begin
      ref_reset_edges++;
      if (ref_reset_edges >= REF_RESET_EFFECT_EDGES) begin
        ref_checks_on = 1'b1;
        if (reg_ack !== 1'b0) begin
          fail("reg_ack not low in ref reset");
        end
      end
    end else begin
      if (ref_reset_edges > 0) begin
        ref_release_cycle = ref_cycle;
      end
      ref_reset_edges = 0;
      if (ref_checks_on && reg_ack && !reg_busy) begin
        fail("reg_ack without a request");
      end
    end
  end

  // command process
  localparam int COMMAND_CHECK_COUNTERS = 0;
  localparam int COMMAND_WAIT_QUIET = 1;
  localparam int COMMAND_LOOKUP_KEYS = 2;
  int command_count = 0;
  int command_done = 0;
  int command_kind;
  bit command_flag;
  key_t command_keys [$];

  // register port
  realtime reg_last_end = -1.0;
  int last_ack_edges = 0;

  function automatic int register_kind(input bit [7:0] address);
    // 0 unmapped, 1 ref read-only, 2 ref read-write, 3 core read-only, 4 core read-write
    case (address)
      ADDR_ID, ADDR_SENSOR_RESULT: return 1;
      ADDR_SCRATCH, ADDR_SENSOR_CTRL: return 2;
      ADDR_CONTROL: return 4;
      default: begin
        if (address == ADDR_STATUS || (address >= 8'h04 && address <= 8'h09) || (address >= 8'h10 && address <= 8'h19)) begin
          return 3;
        end
        return 0;
      end
    endcase
  endfunction

  // one process drives the port, so that the access is not copied into every caller
  bit trace_registers = 1'b0;
  int reg_command_count = 0;
  int reg_done_count = 0;
  bit reg_command_write;
  bit [7:0] reg_command_address;
  bit [31:0] reg_command_data;
  bit [31:0] reg_result_data;
  bit reg_result_failed;

  // request dropped after an acknowledge, and the acknowledge seen low again
  task automatic end_request(input string what);
    int edges;
    #(ref_period_ns * 0.25 * 1ns);
    reg_req = 1'b0;
    edges = 0;
    do begin
      @(posedge ref_clk);
      edges++;
    end while (reg_ack !== 1'b0 && edges < 600);
    if (reg_ack !== 1'b0) begin
      fail({"reg_ack stays high after the request ", what, "fell"});
    end
    reg_busy = 1'b0;
    reg_last_end = $realtime;
  endtask

  task automatic reg_access(input bit write, input bit [7:0] address, input bit [31:0] data, output bit [31:0] read_data,
                            output bit failed);
    reg_command_write = write;
    reg_command_address = address;
    reg_command_data = data;
    reg_command_count++;
    wait (reg_done_count == reg_command_count);
    read_data = reg_result_data;
    failed = reg_result_failed;
  endtask

  initial begin
    int edges;
    int kind;
    bit write;
    bit [7:0] address;
    bit [31:0] read_data;
    bit failed;
    bit back_to_back;
    longint raise_cycle;
    forever begin
      wait (reg_command_count != reg_done_count);
      write = reg_command_write;
      address = reg_command_address;
      back_to_back = $realtime == reg_last_end;
      if (!back_to_back) begin
        @(posedge ref_clk);
      end
      #(ref_period_ns * 0.25 * 1ns);
      reg_busy = 1'b1;
      raise_cycle = ref_cycle;
      reg_req = 1'b1;
      reg_write = write;
      reg_addr = address;
      reg_wdata = reg_command_data;
      edges = 0;
      do begin
        @(posedge ref_clk);
        edges++;
      end while (reg_ack !== 1'b1 && edges < 600);
      read_data = reg_rdata;
      failed = reg_error;
      last_ack_edges = edges;
      if (reg_ack !== 1'b1) begin
        fail($sformatf("register access to %02h not acknowledged", address));
      end
      if (failed && read_data != 0) begin
        fail($sformatf("register %02h reg_error with data %08h", address, read_data));
      end
      kind = register_kind(address);
      // the port leaves reset a few edges after the pin, so the first access after it may wait longer
      if (!reg_exempt && ref_rst_n && core_rst_n && raise_cycle > ref_release_cycle + 3) begin
        if ((kind == 1 || kind == 2) && edges != REF_ACK_EDGES) begin
          fail($sformatf("ref register %02h acknowledged %0d edges after reg_req rose, expected %0d", address, edges,
                         REF_ACK_EDGES));
        end
        if (edges > CORE_ACK_EDGES_MAX) begin
          fail($sformatf("register %02h acknowledged after %0d edges, above %0d", address, edges, CORE_ACK_EDGES_MAX));
        end
      end
      end_request($sformatf("for %02h ", address));
      if (trace_registers) begin
        $display("TRACE: ref cycle %0d: %s %02h data %08h error %0d, acknowledged after %0d edges%s", ref_cycle,
                 write ? "write" : "read", address, write ? reg_command_data : read_data, failed, last_ack_edges,
                 back_to_back ? ", back to back" : "");
      end
      reg_result_data = read_data;
      reg_result_failed = failed;
      reg_done_count = reg_command_count;
    end
  end

  task automatic reg_read(input bit [7:0] address, output bit [31:0] value);
    bit failed;
    reg_access(1'b0, address, 32'd0, value, failed);
    if (failed) begin
      fail($sformatf("read of %02h failed", address));
    end
  endtask

  task automatic reg_write_ok(input bit [7:0] address, input bit [31:0] value);
    bit [31:0] read_data;
    bit failed;
    reg_access(1'b1, address, value, read_data, failed);
    if (failed) begin
      fail($sformatf("write of %02h failed", address));
    end
  endtask

  task automatic reg_expect(input bit [7:0] address, input bit [31:0] expected, input string name);
    bit [31:0] value;
    reg_read(address, value);
    if (value != expected) begin
      fail($sformatf("%s (%02h) reads %0d (%08h), expected %0d (%08h)", name, address, value, value, expected, expected));
    end
  endtask

  task automatic reg_expect_error(input bit write, input bit [7:0] address, input bit [31:0] data);
    bit [31:0] value;
    bit failed;
    reg_access(write, address, data, value, failed);
    if (!failed || value != 0) begin
      fail($sformatf("%s of %02h: reg_error %0d data %08h, expected an error with zero data", write ? "write" : "read",
                     address, failed, value));
    end
  endtask

  task automatic read_counter64(input bit [7:0] low_address, output longint value);
    bit [31:0] low;
    bit [31:0] high;
    reg_read(low_address, low);
    reg_read(low_address + 8'd1, high);
    value = {high, low};
  endtask

  task automatic expect_counter64(input bit [7:0] low_address, input longint expected, input string name);
    longint value;
    read_counter64(low_address, value);
    if (value != expected) begin
      fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
    end
  endtask

  function automatic void clear_bench_counts();
    bench_hits = 0;
    bench_misses = 0;
    bench_stash_hits = 0;
    bench_stalls = 0;
    bench_drops = 0;
    model.clear_counts();
  endfunction

  task automatic check_counters_body(input bit exact_outcomes);
    bit [31:0] done;
    bit [31:0] parked;
    expect_counter64(ADDR_LOOKUP_HIT, bench_hits, "LOOKUP_HIT");
    expect_counter64(ADDR_LOOKUP_MISS, bench_misses, "LOOKUP_MISS");
    expect_counter64(ADDR_STASH_HIT, bench_stash_hits, "STASH_HIT");
    reg_expect(ADDR_EVT_ACCEPTED, 32'(model.events_accepted), "EVT_ACCEPTED");
    reg_expect(ADDR_EVT_IGNORED, 32'(model.events_ignored), "EVT_IGNORED");
    reg_expect(ADDR_EVT_DROPPED, 32'(model.events_dropped), "EVT_DROPPED");
    reg_expect(ADDR_OP_DUPLICATE, 32'(model.outcome_count[OUTCOME_DUPLICATE]), "OP_DUPLICATE");
    reg_expect(ADDR_OP_NOT_FOUND, 32'(model.outcome_count[OUTCOME_NOT_FOUND]), "OP_NOT_FOUND");
    reg_expect(ADDR_OP_TABLE_FULL, 32'(model.outcome_count[OUTCOME_TABLE_FULL]), "OP_TABLE_FULL");
    reg_read(ADDR_OP_DONE, done);
    reg_read(ADDR_OP_PARKED, parked);
    if (exact_outcomes) begin
      if (done != model.outcome_count[OUTCOME_DONE] || parked != model.outcome_count[OUTCOME_PARKED]) begin
        fail($sformatf("OP_DONE %0d OP_PARKED %0d, expected %0d and %0d", done, parked,
                       model.outcome_count[OUTCOME_DONE], model.outcome_count[OUTCOME_PARKED]));
      end
    end else if (done + parked != model.outcome_count[OUTCOME_DONE] + model.outcome_count[OUTCOME_PARKED]) begin
      fail($sformatf("OP_DONE %0d + OP_PARKED %0d, expected a sum of %0d", done, parked,
                     model.outcome_count[OUTCOME_DONE] + model.outcome_count[OUTCOME_PARKED]));
    end
    info($sformatf("outcomes: done %0d parked %0d duplicate %0d not found %0d table full %0d", done, parked,
                   model.outcome_count[OUTCOME_DUPLICATE], model.outcome_count[OUTCOME_NOT_FOUND],
                   model.outcome_count[OUTCOME_TABLE_FULL]));
    reg_expect(ADDR_OP_INVALID, 32'(model.op_invalid), "OP_INVALID");
    reg_expect(ADDR_HDR_STALL, 32'(bench_stalls), "HDR_STALL");
  endtask

  // waiting
  task automatic wait_core(input int count);
    repeat (count) @(posedge core_clk);
    #(period_ns * 0.1 * 1ns);
  endtask

  task automatic wait_ref(input int count);
    repeat (count) @(posedge ref_clk);
    #(ref_period_ns * 0.1 * 1ns);
  endtask

  task automatic wait_link_up();
    int waited;
    waited = 0;
    while (!(core_state == CORE_RUN && link_seen) && waited < 20000) begin
      wait_core(1);
      waited++;
    end
    if (!(core_state == CORE_RUN && link_seen)) begin
      fail("evt_link_up never rose");
    end
  endtask

  task automatic stop_traffic();
    gen_mode[0] = GEN_IDLE;
    gen_mode[1] = GEN_IDLE;
    evt_auto = 1'b0;
    ready_mode[0] = READY_HIGH;
    ready_mode[1] = READY_HIGH;
  endtask

  task automatic drain_lookups();
    int waited;
    waited = 0;
    while ((hdr_queue[0].size() > 0 || hdr_queue[1].size() > 0 || hdr_valid != 2'b00 || next_hdr_valid != 2'b00
            || pending[0].size() > 0
            || pending[1].size() > 0) && waited < 50000) begin
      wait_core(1);
      waited++;
    end
    if (waited >= 50000) begin
      fail($sformatf("lookups do not drain: %0d and %0d in flight", pending[0].size(), pending[1].size()));
    end
  endtask

  task automatic wait_events_sent();
    int waited;
    waited = 0;
    while ((evt_queue.size() > 0 || evt_valid || next_evt_valid || evt_force_pending || evt_anticipate)
           && waited < 200000) begin
      wait_core(1);
      waited++;
    end
    if (waited >= 200000) begin
      fail("events are not sent");
    end
  endtask

  // every sent event has left the block and every operation has an outcome in the counters
  task automatic wait_quiet_body(input bit keep_lookups);
    int waited;
    bit [31:0] value;
    longint sum;
    wait_events_sent();
    if (!keep_lookups) begin
      drain_lookups();
    end
    waited = 0;
    while (!(link_seen && credits == EVENT_CREDITS && init_pulses_left == 0) && waited < 100000) begin
      wait_core(1);
      waited++;
    end
    if (waited >= 100000) begin
      fail($sformatf("event credits do not return (%0d held)", EVENT_CREDITS - credits));
    end
    for (int poll = 0; poll < 400; poll++) begin
      sum = 0;
      reg_read(ADDR_OP_DONE, value);
      sum += value;
      reg_read(ADDR_OP_DUPLICATE, value);
      sum += value;
      reg_read(ADDR_OP_NOT_FOUND, value);
      sum += value;
      reg_read(ADDR_OP_TABLE_FULL, value);
      sum += value;
      reg_read(ADDR_OP_PARKED, value);
      sum += value;
      if (sum == model.ops_total) begin
        break;
      end
      if (sum > model.ops_total) begin
        fail($sformatf("counters show %0d operation outcomes, only %0d operations were sent", sum, model.ops_total));
        break;
      end
      if (poll == 399) begin
        fail($sformatf("operations do not complete: %0d of %0d outcomes", sum, model.ops_total));
      end
    end
    model.settle_all();
    wait_core(2);
  endtask

  task automatic lookup_keys_body();
    probe_mode = command_flag;
    for (int index = 0; index < command_keys.size(); index++) begin
      hdr_queue[index % 2].push_back(command_keys[index]);
    end
    drain_lookups();
    probe_mode = 1'b0;
  endtask

  // composite steps run in one process of their own, so that they are not copied into every caller
  task automatic run_command(input int kind, input bit flag);
    command_kind = kind;
    command_flag = flag;
    command_count++;
    wait (command_done == command_count);
  endtask

  task automatic check_counters(input bit exact_outcomes);
    run_command(COMMAND_CHECK_COUNTERS, exact_outcomes);
  endtask

  task automatic wait_quiet();
    run_command(COMMAND_WAIT_QUIET, 1'b0);
  endtask

  task automatic wait_operations();
    run_command(COMMAND_WAIT_QUIET, 1'b1);
  endtask

  task automatic lookup_keys(input key_t keys [$], input bit probe);
    command_keys = keys;
    run_command(COMMAND_LOOKUP_KEYS, probe);
  endtask

  initial begin
    forever begin
      wait (command_count != command_done);
      case (command_kind)
        COMMAND_CHECK_COUNTERS: check_counters_body(command_flag);
        COMMAND_WAIT_QUIET: wait_quiet_body(command_flag);
        default: lookup_keys_body();
      endcase
      command_done = command_count;
    end
  end

  task automatic send_events(input bit [127:0] words [$]);
    foreach (words[index]) begin
      evt_queue.push_back(words[index]);
    end
    wait_events_sent();
  endtask

  task automatic send_one(input bit [127:0] word);
    evt_queue.push_back(word);
    wait_events_sent();
  endtask

  task automatic prefill(input int count);
    auto_kind = AUTO_FILL;
    evt_interval = 0;
    for (int index = 0; index < count; index++) begin
      evt_queue.push_back(fill_event());
    end
    wait_quiet();
  endtask

  // core reset pin pulse, asserted away from every clock edge
  task automatic core_reset_pulse(input real length_ns);
    @(posedge core_clk);
    #(0.431ns);
    core_rst_n = 1'b0;
    #(length_ns * 1ns);
    core_rst_n = 1'b1;
  endtask

  task automatic ref_reset_pulse(input real length_ns);
    @(posedge core_clk);
    #(0.433ns);
    ref_rst_n = 1'b0;
    #(length_ns * 1ns);
    ref_rst_n = 1'b1;
  endtask

  function automatic real minimum_reset_ns();
    return 8.0 * ref_period_ns;
  endfunction

  task automatic power_on();
    core_rst_n = 1'b0;
    ref_rst_n = 1'b0;
    #(10.0 * ref_period_ns * 1ns + 0.431ns);
    ref_rst_n = 1'b1;
    #(real'(random_range(1, 40)) * 1ns + 0.2ns);
    core_rst_n = 1'b1;
    wait_link_up();
    wait_core(8);
  endtask

  // TEID offsets that leave the hash unchanged (the null space of the hash rows)
  function automatic void teid_offsets(input bit [18:0] mask, output bit [31:0] offsets [$]);
    bit [18:0] pivot_value [19];
    bit [31:0] pivot_combo [19];
    bit pivot_used [19];
    bit [18:0] value;
    bit [31:0] combo;
    bit placed;
    offsets.delete();
    for (int bit_index = 0; bit_index < 19; bit_index++) begin
      pivot_used[bit_index] = 1'b0;
    end
    for (int column = 0; column < 32; column++) begin
      value = model.hash_of(make_key(TYPE_TEID, 64'd1 << column)) & mask;
      combo = 32'd1 << column;
      placed = 1'b0;
      for (int bit_index = 18; bit_index >= 0; bit_index--) begin
        if (value[bit_index]) begin
          if (pivot_used[bit_index]) begin
            value = value ^ pivot_value[bit_index];
            combo = combo ^ pivot_combo[bit_index];
          end else begin
            pivot_used[bit_index] = 1'b1;
            pivot_value[bit_index] = value;
            pivot_combo[bit_index] = combo;
            placed = 1'b1;
            break;
          end
        end
      end
      if (!placed) begin
        offsets.push_back(combo);
      end
    end
  endfunction

  function automatic void build_teid_kernel();
    bit [18:0] pivot_value [19];
    bit [31:0] pivot_combo [19];
    bit pivot_used [19];
    bit [18:0] value;
    bit [31:0] combo;
    bit placed;
    for (int bit_index = 0; bit_index < 19; bit_index++) begin
      pivot_used[bit_index] = 1'b0;
    end
    for (int column = 0; column < 32; column++) begin
      value = model.hash_of(make_key(TYPE_TEID, 64'd1 << column));
      combo = 32'd1 << column;
      placed = 1'b0;
      for (int bit_index = 18; bit_index >= 0; bit_index--) begin
        if (value[bit_index]) begin
          if (pivot_used[bit_index]) begin
            value = value ^ pivot_value[bit_index];
            combo = combo ^ pivot_combo[bit_index];
          end else begin
            pivot_used[bit_index] = 1'b1;
            pivot_value[bit_index] = value;
            pivot_combo[bit_index] = combo;
            placed = 1'b1;
            break;
          end
        end
      end
      if (!placed) begin
        teid_kernel.push_back(combo);
      end
    end
  endfunction

  function automatic bit listed(input key_t keys [$], input key_t key);
    foreach (keys[index]) begin
      if (keys[index] == key) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // a group hash whose buckets no known key uses
  function automatic bit buckets_free(input bit [18:0] hash_value);
    bit [18:0] other;
    foreach (model.known_keys[index]) begin
      other = model.hash_of(model.known_keys[index]);
      if (other[2:0] == hash_value[2:0] && (other[10:3] == hash_value[10:3] || other[18:11] == hash_value[18:11])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void group_teids(input int shard, input int count, output key_t keys [$]);
    key_t base;
    key_t key;
    bit [31:0] offset;
    bit [18:0] hash_value;
    keys.delete();
    for (int attempt = 0; attempt < 100; attempt++) begin
      base = fresh_key(TYPE_TEID, shard, -1);
      hash_value = model.hash_of(base);
      if (buckets_free(hash_value)) begin
        break;
      end
    end
    keys.push_back(base);
    while (keys.size() < count) begin
      offset = 32'd0;
      foreach (teid_kernel[index]) begin
        if (chance(50)) begin
          offset = offset ^ teid_kernel[index];
        end
      end
      key = base ^ {34'd0, offset};
      if (offset == 0 || model.known.exists(key) || listed(keys, key)) begin
        continue;
      end
      if (model.hash_of(key) != hash_value) begin
        fail("group key does not share the hash");
      end
      keys.push_back(key);
    end
    model.add_group(hash_value);
    avoid_hash.push_back(hash_value);
  endfunction

  // group events with the UE key in another shard, away from every group bucket
  function automatic bit [127:0] group_event(input bit [1:0] opcode, input key_t teid, input int group_shard);
    event_keys_t keys;
    key_t ue_key;
    keys.teid = teid[31:0];
    keys.ue_type = random_ue_type();
    ue_key = fresh_key(keys.ue_type, -1, group_shard);
    keys.ue_key = ue_key[63:0];
    event_history.push_back(keys);
    return keys_event(opcode, keys);
  endfunction

  function automatic int count_probe_stash(input key_t keys [$]);
    int count;
    count = 0;
    foreach (keys[index]) begin
      if (probe_stash.exists(keys[index]) && probe_stash[keys[index]]) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int count_probe_hits(input key_t keys [$]);
    int count;
    count = 0;
    foreach (keys[index]) begin
      if (probe_hit.exists(keys[index]) && probe_hit[keys[index]]) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void open_window();
    window_open = 1'b1;
    window_start = cycle;
    window_lookups = 0;
    window_stalls = 0;
    window_events = 0;
    window_first_event = -1;
    window_last_event = -1;
  endfunction

  task automatic start_mixed_traffic(input int event_interval);
    gen_mode[0] = GEN_MIXED;
    gen_mode[1] = GEN_MIXED;
    gen_rate[0] = 100;
    gen_rate[1] = 100;
    auto_kind = AUTO_WORKLOAD;
    evt_interval = event_interval;
    evt_due = cycle;
    evt_auto = 1'b1;
  endtask

  function automatic int plusarg_int(input string name, input int default_value);
    int value;
    if ($value$plusargs({name, "=%d"}, value)) begin
      return value;
    end
    return default_value;
  endfunction

  // runs
  task automatic run_workload();
    int warmup;
    int window_cycles;
    real lookups_per_cycle;
    real event_interval;
    string load_text;
    warmup = plusarg_int("warmup", 300);
    window_cycles = plusarg_int("cycles", 8000);
    prefill(plusarg_int("prefill", 800));

    // sustained traffic
    model.settle_cycles = 2000;
    start_mixed_traffic(16);
    wait_core(warmup);
    open_window();
    wait_core(window_cycles);
    window_open = 1'b0;
    window_end = cycle;
    stop_traffic();
    wait_quiet();
    model.settle_cycles = 0;

    lookups_per_cycle = real'(window_lookups) / real'(window_end - window_start);
    event_interval = window_events > 1 ? real'(window_last_event - window_first_event) / real'(window_events - 1) : 0.0;
    $display("FIGURE lookups_per_cycle %0.4f", lookups_per_cycle);
    $display("FIGURE dispatch_stall_cycles %0d", window_stalls);
    info($sformatf("one event due every 16 cycles: %0.3f cycles per event", event_interval));
    load_text = "";
    for (int shard = 0; shard < SHARDS; shard++) begin
      load_text = {load_text, $sformatf(" %0d/%0d", shard_lookups[shard], model.shard_ops[shard])};
    end
    info({"lookups/operations per shard:", load_text});
    if (window_events < 2 || event_interval > 16.0) begin
      fail($sformatf("event interval %0.3f cycles over %0d events, limit 16", event_interval, window_events));
    end
    if (lookups_per_cycle < 2.0) begin
      fail($sformatf("%0.4f lookups per cycle, required 2.0", lookups_per_cycle));
    end

    // final table and counters
    lookup_keys(model.known_keys, 1'b0);
    check_counters(1'b1);
  endtask

  task automatic run_latency();
    key_t keys [$];
    event_keys_t event_keys;
    longint worst;
    for (int shard = 0; shard < SHARDS; shard++) begin
      event_keys = fresh_event_keys(shard, -1);
      event_history.push_back(event_keys);
      evt_queue.push_back(keys_event(OP_CREATE, event_keys));
      keys.push_back(teid_of(event_keys));
      keys.push_back(ue_of(event_keys));
      keys.push_back(fresh_key(TYPE_IPV6, shard, -1));
    end
    wait_quiet();
    worst = -1;
    for (int index = 0; index < keys.size(); index++) begin
      for (int stream = 0; stream < 2; stream++) begin
        hdr_queue[stream].push_back(keys[index]);
        drain_lookups();
        if (last_latency != LATENCY_NOMINAL) begin
          fail($sformatf("stream %0d shard %0d latency %0d edges, expected %0d", stream, model.shard_of(keys[index]),
                         last_latency, LATENCY_NOMINAL));
        end
        if (last_latency > LATENCY_LIMIT) begin
          fail($sformatf("latency %0d edges above the limit of %0d", last_latency, LATENCY_LIMIT));
        end
        if (last_latency > worst) begin
          worst = last_latency;
        end
        wait_core(6);
      end
    end
    $display("FIGURE latency_cycles %0d", worst);
    check_counters(1'b1);
  endtask

  task automatic run_fill();
    bit [31:0] full_count;
    int max_events;
    int first_reject;
    bit rejected [key_t];
    max_events = plusarg_int("max_events", 8600);
    auto_kind = AUTO_FILL;
    evt_interval = 0;
    evt_auto = 1'b1;

    // lookups of settled keys while the walks run; a miss of a settled key counts as a rejected create,
    // so a key that a walk loses for a while is found out by the sweep at the end
    model.settle_cycles = 3000;
    fill_sweep = 1'b1;
    gen_mode[0] = GEN_MIXED;
    gen_mode[1] = GEN_MIXED;
    gen_rate[0] = 50;
    gen_rate[1] = 50;
    full_count = 0;
    while (full_count == 0 && events_sent < max_events) begin
      reg_read(ADDR_OP_TABLE_FULL, full_count);
    end
    evt_auto = 1'b0;
    stop_traffic();
    info($sformatf("first table-full outcome seen after %0d events", events_sent));
    if (full_count == 0) begin
      fail($sformatf("no table-full outcome after %0d keys", 2 * events_sent));
    end
    wait_quiet();
    model.settle_cycles = 0;

    // every created key is either found or was rejected
    lookup_keys(fill_order, 1'b0);
    fill_sweep = 1'b0;
    foreach (rejected_keys[index]) begin
      rejected[rejected_keys[index]] = 1'b1;
    end
    first_reject = -1;
    foreach (fill_order[index]) begin
      if (rejected.exists(fill_order[index])) begin
        first_reject = index;
        break;
      end
    end
    info($sformatf("%0d keys created, %0d rejected", fill_order.size(), rejected_keys.size()));
    if (first_reject < 0) begin
      fail("no created key is missing although the table reported full");
    end else begin
      $display("FIGURE keys_at_first_reject %0d", first_reject);
    end
    check_counters(1'b0);
  endtask

  // after the burst that the free queue entries allow, exactly one header a cycle, from the streams in turn
  function automatic void check_turns();
    int first;
    string text;
    first = -1;
    foreach (accept_pattern[index]) begin
      if (accept_pattern[index] != 2'b11) begin
        first = index;
        break;
      end
    end
    if (first < 0 || first > 40 || accept_pattern.size() - first < 100) begin
      fail($sformatf("both streams on one shard: the burst of %0d cycles leaves too few cycles to check", first));
      return;
    end
    for (int index = first; index < accept_pattern.size(); index++) begin
      if (accept_pattern[index] == 2'b00 || accept_pattern[index] == 2'b11
          || (index > first && accept_pattern[index] == accept_pattern[index - 1])) begin
        text = "";
        for (int shown = first; shown < accept_pattern.size() && shown < index + 8; shown++) begin
          text = {text, $sformatf(" %b", accept_pattern[shown])};
        end
        fail($sformatf("both streams on one shard: headers accepted per cycle (stream 1, stream 0) were%s, %s",
                       text, "not one a cycle in turn"));
        return;
      end
    end
  endfunction

  task automatic run_saturation();
    key_t key_list [$];
    key_t pair_keys [$];
    key_t key;
    int phase_cycles;
    phase_cycles = plusarg_int("phase", 1500);
    focus_shard = int'(seed % SHARDS);
    auto_kind = AUTO_SHARD;
    for (int index = 0; index < 24; index++) begin
      evt_queue.push_back(shard_event());
    end
    prefill(200);

    // one shard carries stream 0 with distinct keys; events for every shard
    gen_mode[0] = GEN_SHARD;
    gen_rate[0] = 100;
    gen_mode[1] = GEN_AVOID;
    gen_rate[1] = 100;
    auto_kind = AUTO_WORKLOAD;
    evt_interval = 0;
    evt_auto = 1'b1;
    wait_core(64);
    phase_stalls = 0;
    phase_events = 0;
    wait_core(phase_cycles);
    info($sformatf("one shard at a lookup per cycle: %0d stall cycles, %0d events accepted, sender credits %0d, last credit at %0d",
                   phase_stalls, phase_events, credits, last_credit_edge));
    if (phase_stalls != 0) begin
      fail($sformatf("headers stalled %0d cycles while one shard took one lookup per cycle", phase_stalls));
    end

    // both streams carry one key of that shard
    one_key = model.shard_keys[focus_shard][0];
    foreach (model.shard_keys[focus_shard][index]) begin
      if (model.is_present(model.shard_keys[focus_shard][index])) begin
        one_key = model.shard_keys[focus_shard][index];
        break;
      end
    end
    if (!model.is_present(one_key)) begin
      fail("one-key run has no present key");
    end
    gen_mode[0] = GEN_ONE_KEY;
    gen_mode[1] = GEN_ONE_KEY;
    evt_interval = 16;
    evt_due = cycle;
    wait_core(64);
    phase_stalls = 0;
    phase_events = 0;
    wait_core(phase_cycles);
    info($sformatf("one key on both streams: %0d stall cycles, %0d events accepted", phase_stalls, phase_events));
    if (phase_stalls != 0) begin
      fail($sformatf("headers stalled %0d cycles with one key on both streams", phase_stalls));
    end
    if (phase_events < phase_cycles / 16 - 8) begin
      fail($sformatf("only %0d events accepted in %0d cycles of one-key traffic, offered one per 16", phase_events,
                     phase_cycles));
    end

    // both streams carry distinct keys of that shard: once its queue has filled, the streams take turns, one
    // header a cycle
    gen_mode[0] = GEN_FRESH;
    gen_mode[1] = GEN_FRESH;
    accept_pattern.delete();
    accept_record = 1'b1;
    wait_core(phase_cycles / 8);
    accept_record = 1'b0;
    check_turns();

    // one present key per shard on stream 1, and stream 0 with the same key in the same cycle or another key,
    // so that every shard pairs lookups of both streams while the other stream waits for different results.
    // Stream 0 gets one more header every 32 cycles, so that its lookups in flight take every position of its
    // reorder buffer against those of stream 1.
    stop_traffic();
    drain_lookups();
    pair_keys.delete();
    for (int shard = 0; shard < SHARDS; shard++) begin
      foreach (model.shard_keys[shard][index]) begin
        if (model.is_present(model.shard_keys[shard][index])) begin
          pair_keys.push_back(model.shard_keys[shard][index]);
          break;
        end
      end
    end
    for (int index = 0; index < phase_cycles; index++) begin
      key = pair_keys[random_below(pair_keys.size())];
      hdr_queue[1].push_back(key);
      hdr_queue[0].push_back(chance(50) ? key : mixed_key());
      if (index % 32 == 31) begin
        hdr_queue[0].push_back(mixed_key());
      end
    end
    drain_lookups();

    // spread traffic, then every held event completes
    start_mixed_traffic(16);
    wait_core(phase_cycles);
    stop_traffic();
    wait_quiet();
    lookup_keys(model.known_keys, 1'b0);
    check_counters(1'b1);
  endtask

  // three groups of keys that share a hash, under random load and churn
  task automatic churn_groups();
    key_t group [$];
    key_t groups [$];
    int group_shards [3];
    int fill_events;
    int churn_cycles;
    int expected_stash;
    fill_events = plusarg_int("fill", 1000);
    churn_cycles = plusarg_int("cycles", 4000);

    // three groups of eleven keys that share a hash, eight in slots and three parked
    group_shards[0] = int'(seed % SHARDS);
    group_shards[1] = (group_shards[0] + 3) % SHARDS;
    group_shards[2] = (group_shards[0] + 5) % SHARDS;
    for (int index = 0; index < 3; index++) begin
      group_teids(group_shards[index], 11, group);
      foreach (group[member]) begin
        evt_queue.push_back(group_event(OP_CREATE, group[member], group_shards[index]));
        groups.push_back(group[member]);
      end
    end
    wait_quiet();

    // random load, away from the group buckets
    prefill(fill_events);
    info($sformatf("%0d keys created", model.known_keys.size()));

    // deletes, re-creates and modifies, with group keys in the mix
    model.settle_cycles = 2000;
    gen_mode[0] = GEN_MIXED;
    gen_mode[1] = GEN_MIXED;
    gen_rate[0] = 100;
    gen_rate[1] = 100;
    auto_kind = AUTO_CHURN;
    evt_interval = 4;
    evt_due = cycle;
    evt_auto = 1'b1;
    for (int step = 0; step < churn_cycles / 200; step++) begin
      wait_core(200);
      for (int count = 0; count < 3; count++) begin
        key_t member;
        int choice;
        member = groups[random_below(groups.size())];
        choice = random_below(3);
        evt_queue.push_back(group_event(choice == 0 ? OP_DELETE : (choice == 1 ? OP_CREATE : OP_MODIFY), member,
                                        model.shard_of(member)));
        hdr_queue[count % 2].push_back(member);
      end
    end
    stop_traffic();
    wait_quiet();
    model.settle_cycles = 0;

    // the table at rest: every key as the model has it, and the parked group keys in the stash
    lookup_keys(model.known_keys, 1'b1);
    for (int index = 0; index < 3; index++) begin
      key_t members [$];
      int present;
      members.delete();
      present = 0;
      foreach (groups[member]) begin
        if (model.shard_of(groups[member]) == group_shards[index]) begin
          members.push_back(groups[member]);
          if (model.is_present(groups[member])) begin
            present++;
          end
        end
      end
      expected_stash = present > 8 ? present - 8 : 0;
      if (count_probe_stash(members) != expected_stash) begin
        fail($sformatf("group in shard %0d: %0d present keys, %0d found in the stash, expected %0d", group_shards[index],
                       present, count_probe_stash(members), expected_stash));
      end
    end
    check_counters(1'b0);
  endtask

  // one random fill near full load, then one event due every 16 cycles, alternately a delete of a present pair and a
  // create of a fresh one, under a lookup on both streams in every cycle. The sender sends a due event whenever it
  // holds a credit, so it catches up after a wait.
  task automatic steady_measure(input int fill_events, input int measure_cycles, output real interval,
                                output longint backlog, output longint middle_backlog);
    longint start;
    longint sent_base;
    longint sent;
    int parked;
    real lookups_per_cycle;

    // random fill
    steady_pairs.delete();
    event_history.delete();
    steady_delete = 1'b0;
    evt_interval = 0;
    for (int index = 0; index < fill_events; index++) begin
      evt_queue.push_back(steady_create());
    end
    wait_quiet();
    parked = 0;
    for (int shard = 0; shard < SHARDS; shard++) begin
      parked += model.engine.parked_count(shard);
    end
    info($sformatf("fill of %0d events: outcomes done %0d parked %0d table full %0d, %0d parked entries", fill_events,
                   model.outcome_count[OUTCOME_DONE], model.outcome_count[OUTCOME_PARKED],
                   model.outcome_count[OUTCOME_TABLE_FULL], parked));

    // steady load
    model.settle_cycles = 2000;
    gen_mode[0] = GEN_STEADY;
    gen_mode[1] = GEN_STEADY;
    gen_rate[0] = 100;
    gen_rate[1] = 100;
    wait_core(200);
    open_window();
    start = cycle + 1;
    sent_base = events_sent;
    auto_kind = AUTO_STEADY;
    evt_catch_up = 1'b1;
    evt_interval = 16;
    evt_due = start;
    evt_auto = 1'b1;
    wait_core(measure_cycles / 2);
    middle_backlog = (cycle - start) / 16 + 1 - (events_sent - sent_base);
    wait_core(measure_cycles - measure_cycles / 2);
    window_open = 1'b0;
    evt_auto = 1'b0;
    sent = events_sent - sent_base;
    backlog = (cycle - start) / 16 + 1 - sent;
    interval = real'(cycle - start + 1) / real'(sent);
    lookups_per_cycle = real'(window_lookups) / real'(cycle - start + 1);
    info($sformatf("steady load: %0d cycles, %0d events sent, %0.4f lookups per cycle", cycle - start + 1, sent,
                   lookups_per_cycle));
    if (lookups_per_cycle < 2.0) begin
      fail($sformatf("%0.4f lookups per cycle near full load, required 2.0", lookups_per_cycle));
    end
    stop_traffic();
    evt_catch_up = 1'b0;
    wait_quiet();
    model.settle_cycles = 0;
  endtask

  // groups under churn, then the event interval near full load over several random fills
  task automatic run_churn();
    int fills;
    int fill_events;
    int measure_cycles;
    int unsigned first_fill_seed;
    int unsigned fill_seed;
    real interval;
    real worst;
    longint backlog;
    longint middle_backlog;
    key_t keys [$];
    fills = plusarg_int("fills", 3);
    fill_events = plusarg_int("steady_fill", 7450);
    measure_cycles = plusarg_int("steady_cycles", 16000);
    // with seed 1 the fills are 17 to 19. Fill 17 leaves 17 parked keys, the most of fills 1 to 24 without a
    // rejected create, so its deletes start the most retries.
    first_fill_seed = plusarg_int("fill_seed", 16 + seed);
    churn_groups();

    // each fill on a table cleared by a core reset, with the groups forgotten
    avoid_hash.delete();
    model.group_hash.delete();
    model.engine_on = 1'b1;
    worst = 0.0;
    for (int fill = 0; fill < fills; fill++) begin
      core_reset_pulse(minimum_reset_ns());
      wait_link_up();
      fill_seed = first_fill_seed + fill;
      random_state = seed_state(fill_seed);
      steady_measure(fill_events, measure_cycles, interval, backlog, middle_backlog);
      info($sformatf("fill seed %0d: %0.3f cycles per event, backlog %0d at the end and %0d at the middle", fill_seed,
                     interval, backlog, middle_backlog));
      if (interval > worst) begin
        worst = interval;
      end
      if (backlog > middle_backlog) begin
        fail($sformatf("fill seed %0d: event backlog still growing, %0d at the middle and %0d at the end", fill_seed,
                       middle_backlog, backlog));
      end
      check_counters(1'b1);
    end
    $display("FIGURE event_interval_cycles %0.3f", worst);
    if (worst > 16.0) begin
      fail($sformatf("event interval %0.3f cycles near full load, limit 16", worst));
    end

    // every key of the last fill where the engine rules put it
    foreach (event_history[index]) begin
      keys.push_back(teid_of(event_history[index]));
      keys.push_back(ue_of(event_history[index]));
    end
    probe_exact(keys, "steady load near full load");
    check_counters(1'b1);
    expect_engine_outcomes();
  endtask

  // four events held by a starved shard, then one more without a credit
  task automatic hold_four_events(input int shard);
    longint quiet_since;
    focus_shard = shard;
    gen_mode[0] = GEN_SHARD;
    gen_rate[0] = 100;
    auto_kind = AUTO_SHARD;
    evt_interval = 0;
    evt_auto = 1'b1;
    quiet_since = cycle;
    for (int waited = 0; waited < 20000; waited++) begin
      wait_core(1);
      if (credits != 0 || last_credit_edge > quiet_since) begin
        quiet_since = cycle;
      end
      if (cycle - quiet_since > 300) begin
        break;
      end
    end
    evt_auto = 1'b0;
    if (cycle - quiet_since <= 300) begin
      fail("the event link never filled behind a saturated shard");
    end
  endtask

  task automatic run_control();
    event_keys_t a_b;
    event_keys_t a_c;
    event_keys_t missing;
    event_keys_t invalid_zero;
    event_keys_t invalid_three;
    event_keys_t ignored;
    event_keys_t dropped;
    key_t keys [$];
    key_t group [$];
    key_t parked_key;
    key_t slot_key;
    key_t extra [$];
    int group_shard;
    int hits;
    int last_index;

    // high words read zero before their low word is read
    for (int index = 0; index < 6; index++) begin
      hdr_queue[index % 2].push_back(fresh_key(TYPE_IPV4, -1, -1));
    end
    drain_lookups();
    reg_expect(ADDR_LOOKUP_HIT + 8'd1, 0, "LOOKUP_HIT_HI before LO");
    reg_expect(ADDR_LOOKUP_MISS + 8'd1, 0, "LOOKUP_MISS_HI before LO");
    reg_expect(ADDR_STASH_HIT + 8'd1, 0, "STASH_HIT_HI before LO");
    check_counters(1'b1);

    // create, duplicate, modify and delete of present and missing keys
    a_b = fresh_event_keys(-1, -1);
    a_c = fresh_event_keys(-1, -1);
    a_c.teid = a_b.teid;
    missing = fresh_event_keys(-1, -1);
    send_one(keys_event(OP_CREATE, a_b));
    send_one(keys_event(OP_CREATE, a_b));
    send_one(keys_event(OP_CREATE, a_c));
    send_one(keys_event(OP_MODIFY, a_b));
    send_one(keys_event(OP_MODIFY, missing));
    send_one(keys_event(OP_DELETE, missing));
    wait_quiet();
    keys = {teid_of(a_b), ue_of(a_b), ue_of(a_c), teid_of(missing), ue_of(missing)};
    lookup_keys(keys, 1'b0);
    send_one(keys_event(OP_DELETE, a_c));
    wait_quiet();
    lookup_keys(keys, 1'b0);

    // invalid ue_type and opcode 3
    invalid_zero = fresh_event_keys(-1, -1);
    invalid_zero.ue_type = 2'd0;
    invalid_three = fresh_event_keys(-1, -1);
    invalid_three.ue_type = 2'd3;
    ignored = fresh_event_keys(-1, -1);
    send_one(keys_event(OP_CREATE, invalid_zero));
    send_one(keys_event(OP_CREATE, invalid_three));
    send_one(keys_event(2'd3, ignored));
    send_one(keys_event(OP_MODIFY, invalid_zero));
    wait_quiet();
    keys = {teid_of(invalid_zero), make_key(2'd0, invalid_zero.ue_key), make_key(TYPE_IPV4, invalid_zero.ue_key),
             make_key(TYPE_IPV6, invalid_zero.ue_key), teid_of(invalid_three), make_key(2'd3, invalid_three.ue_key),
             teid_of(ignored), ue_of(ignored)};
    lookup_keys(keys, 1'b0);
    check_counters(1'b1);

    // keys of one hash: eight in slots, a full stash of parked keys, one rejected
    group_shard = random_below(SHARDS);
    group_teids(group_shard, BUCKET_PAIR_SLOTS + STASH_DEPTH + 4, group);
    last_index = BUCKET_PAIR_SLOTS + STASH_DEPTH;
    for (int index = 0; index <= last_index; index++) begin
      evt_queue.push_back(group_event(OP_CREATE, group[index], group_shard));
    end
    wait_quiet();
    extra.delete();
    for (int index = 0; index <= last_index; index++) begin
      extra.push_back(group[index]);
    end
    lookup_keys(extra, 1'b1);
    hits = count_probe_hits(extra);
    if (hits != last_index || count_probe_stash(extra) != STASH_DEPTH) begin
      fail($sformatf("%0d keys of one hash: %0d found, %0d in the stash, expected %0d and %0d", last_index + 1, hits,
                     count_probe_stash(extra), last_index, STASH_DEPTH));
    end
    check_counters(1'b1);

    // modify every group key, parked ones too, and the rejected one
    foreach (extra[index]) begin
      evt_queue.push_back(group_event(OP_MODIFY, extra[index], group_shard));
    end
    wait_quiet();
    lookup_keys(extra, 1'b1);
    if (count_probe_stash(extra) != STASH_DEPTH) begin
      fail($sformatf("after modify %0d group keys in the stash, expected %0d", count_probe_stash(extra), STASH_DEPTH));
    end

    // delete one parked key and one slot key, duplicate-create a parked key
    parked_key = group[0];
    slot_key = group[0];
    foreach (extra[index]) begin
      if (probe_stash.exists(extra[index]) && probe_stash[extra[index]]) begin
        parked_key = extra[index];
      end else if (probe_hit.exists(extra[index]) && probe_hit[extra[index]]) begin
        slot_key = extra[index];
      end
    end
    send_one(group_event(OP_DELETE, parked_key, group_shard));
    wait_quiet();
    lookup_keys(extra, 1'b1);
    if (count_probe_stash(extra) != STASH_DEPTH - 1) begin
      fail($sformatf("after deleting a parked key %0d group keys in the stash, expected %0d", count_probe_stash(extra),
                     STASH_DEPTH - 1));
    end
    send_one(group_event(OP_DELETE, slot_key, group_shard));
    wait_quiet();
    lookup_keys(extra, 1'b1);
    if (count_probe_stash(extra) != STASH_DEPTH - 2) begin
      fail($sformatf("after deleting a slot key %0d group keys in the stash, expected %0d", count_probe_stash(extra),
                     STASH_DEPTH - 2));
    end
    foreach (extra[index]) begin
      if (probe_stash.exists(extra[index]) && probe_stash[extra[index]]) begin
        parked_key = extra[index];
      end
    end

    // the rejected key and two more park again, the last two are rejected
    send_one(group_event(OP_CREATE, parked_key, group_shard));
    send_one(group_event(OP_DELETE, group[last_index + 3], group_shard));
    for (int index = last_index; index <= last_index + 3; index++) begin
      evt_queue.push_back(group_event(OP_CREATE, group[index], group_shard));
    end
    wait_quiet();
    lookup_keys(group, 1'b1);
    if (count_probe_stash(group) != STASH_DEPTH) begin
      fail($sformatf("refilled group: %0d keys in the stash, expected %0d", count_probe_stash(group), STASH_DEPTH));
    end
    check_counters(1'b1);

    // an event beyond the four credits is dropped
    hold_four_events((group_shard + 1) % SHARDS);
    dropped = fresh_event_keys(-1, -1);
    evt_force_word = keys_event(OP_CREATE, dropped);
    evt_expect_drop_next = 1'b1;
    evt_force_pending = 1'b1;
    wait_core(4);
    gen_mode[0] = GEN_IDLE;
    wait_quiet();
    keys = {teid_of(dropped), ue_of(dropped)};
    lookup_keys(keys, 1'b0);

    // events in link-down after a resync are dropped, and the one in the first cycle up is taken
    dropped = fresh_event_keys(-1, -1);
    event_history.push_back(dropped);
    evt_anticipate_word = keys_event(OP_CREATE, dropped);
    evt_anticipate = 1'b1;
    resync_request = 1'b1;
    wait_core(4);
    wait_link_up();
    wait_core(8);
    if (evt_anticipate) begin
      fail("event in the first cycle of link-up was not taken");
      evt_anticipate = 1'b0;
    end
    wait_quiet();
    keys = {teid_of(dropped), ue_of(dropped)};
    lookup_keys(keys, 1'b0);
    check_counters(1'b1);

    // clearing the counters
    reg_write_ok(ADDR_CONTROL, 32'd1);
    clear_bench_counts();
    reg_expect(ADDR_CONTROL, 32'd0, "CONTROL");
    check_counters(1'b1);
    lookup_keys(group, 1'b0);
    send_one(keys_event(OP_MODIFY, a_b));
    wait_quiet();
    check_counters(1'b1);
    reg_expect(ADDR_STATUS, 32'd3, "STATUS");
  endtask

  task automatic read_core_during_reset(input bit [7:0] address);
    reg_expect_error(1'b0, address, 32'd0);
  endtask

  // a core reset that starts in one ref_clk cycle of a register access
  task automatic reset_in_access(input bit write, input int delay_cycles, input int core_offset);
    bit [31:0] value;
    bit failed;
    longint expected;
    key_t keys [$];
    expected = bench_misses;
    reg_exempt = 1'b1;
    fork
      begin
        if (write) begin
          reg_access(1'b1, ADDR_CONTROL, 32'd1, value, failed);
        end else begin
          reg_access(1'b0, ADDR_LOOKUP_MISS, 32'd0, value, failed);
        end
      end
      begin
        if ($realtime != reg_last_end) begin
          @(posedge ref_clk);
        end
        repeat (delay_cycles) @(posedge ref_clk);
        repeat (core_offset) @(posedge core_clk);
        core_reset_pulse(minimum_reset_ns());
      end
      begin
        wait (core_state == CORE_RESET);
        hdr_during_clear = 1'b1;
        clear_hold_edges = 6;
        gen_mode[0] = GEN_MIXED;
        gen_rate[0] = 100;
      end
    join
    reg_exempt = 1'b0;
    if (!write && !(failed && value == 0) && !(!failed && value == 32'(expected))) begin
      fail($sformatf("read crossing a core reset returned error %0d data %08h, expected an error or %08h", failed, value,
                     32'(expected)));
    end
    wait_link_up();
    gen_mode[0] = GEN_IDLE;
    hdr_during_clear = 1'b0;
    clear_hold_edges = 10;
    for (int index = 0; index < 7 + delay_cycles; index++) begin
      keys.push_back(fresh_key(TYPE_TEID, -1, -1));
    end
    lookup_keys(keys, 1'b0);
    expect_counter64(ADDR_LOOKUP_MISS, bench_misses, "LOOKUP_MISS after a reset in an access");
    reg_expect(ADDR_HDR_STALL, 32'(bench_stalls), "HDR_STALL after a reset in an access");
  endtask

  task automatic sensor_start(input bit [3:0] channel);
    reg_write_ok(ADDR_SENSOR_CTRL, {23'd0, 1'b1, 4'd0, channel});
  endtask

  // waits for the conversion that the last accepted start began and checks its result
  task automatic sensor_expect(input bit [3:0] channel, input int unsigned conversion);
    bit [31:0] value;
    int polls;
    reg_read(ADDR_SENSOR_CTRL, value);
    polls = 0;
    while (value[8] && polls < 100) begin
      reg_read(ADDR_SENSOR_CTRL, value);
      polls++;
    end
    if (value[8]) begin
      fail("sensor stays busy");
    end
    reg_read(ADDR_SENSOR_RESULT, value);
    if (!sensor_checked && value[11:0] != sensor_code(channel, conversion)
        && value[11:0] == sensor_code(channel, conversion + 1)) begin
      info("the sensor made one conversion before the ref reset acted at power-up");
      sensor_early = 1;
    end
    sensor_checked = 1'b1;
    if (value != {1'b1, 11'd0, channel, 4'd0, sensor_code(channel, conversion + sensor_early)}) begin
      fail($sformatf("SENSOR_RESULT reads %08h, expected %08h", value,
                     {1'b1, 11'd0, channel, 4'd0, sensor_code(channel, conversion + sensor_early)}));
    end
  endtask

  // a core reset that falls a given time after a core_clk edge, under headers of stored keys on both streams and
  // events; every port output of the core domain is sampled low from the third edge after the fall
  task automatic reset_outputs_low(input real phase_ns);
    bit [5:0] outputs [4];
    realtime fall;
    string text;
    prefill(20);
    gen_list.delete();
    for (int index = fill_order.size() - 40; index < fill_order.size(); index++) begin
      gen_list.push_back(fill_order[index]);
    end
    gen_mode[0] = GEN_LIST;
    gen_mode[1] = GEN_LIST;
    gen_rate[0] = 100;
    gen_rate[1] = 100;
    auto_kind = AUTO_WORKLOAD;
    evt_interval = 8;
    evt_due = cycle;
    evt_auto = 1'b1;
    wait_core(random_range(60, 120));
    @(posedge core_clk);
    #(phase_ns * 1ns);
    fall = $realtime;
    core_rst_n = 1'b0;
    for (int edge_index = 0; edge_index < 4; edge_index++) begin
      @(posedge core_clk);
      outputs[edge_index] = {hdr_ready, res_valid, evt_credit, evt_link_up};
    end
    #(fall + minimum_reset_ns() * 1ns - $realtime);
    core_rst_n = 1'b1;
    stop_traffic();
    text = "";
    for (int edge_index = 0; edge_index < 4; edge_index++) begin
      text = {text, $sformatf(" %06b", outputs[edge_index])};
    end
    info($sformatf("core reset %0.2f ns after an edge: hdr_ready, res_valid, evt_credit, evt_link_up at edges 1 to 4:%s",
                   phase_ns, text));
    if (outputs[2] != 6'd0 || outputs[3] != 6'd0) begin
      fail($sformatf("core reset %0.2f ns after an edge: outputs %06b at edge 3 and %06b at edge 4, all low from edge 3",
                     phase_ns, outputs[2], outputs[3]));
    end
    wait_link_up();
    wait_quiet();
  endtask

  task automatic run_resets();
    real reset_phases [6] = '{0.07, 0.23, 0.39, 0.56, 0.72, 0.91};
    bit [31:0] value;
    bit [31:0] scratch;
    key_t old_keys [$];
    key_t new_keys [$];
    int crossing_cycles;
    bit [3:0] channel;
    longint holdoff_edges;
    crossing_cycles = plusarg_int("crossing", 12);
    prefill(200);

    // core reset alone in mid-traffic, long enough to read a core register in it
    scratch = random32();
    reg_write_ok(ADDR_SCRATCH, scratch);
    start_mixed_traffic(16);
    wait_core(random_range(200, 400));
    old_keys = model.known_keys;
    fork
      core_reset_pulse(40.0 * ref_period_ns);
      begin
        wait_ref(12);
        read_core_during_reset(ADDR_LOOKUP_HIT);
        read_core_during_reset(ADDR_STATUS);
        reg_expect(ADDR_ID, ID_VALUE, "ID in core reset");
      end
    join
    stop_traffic();

    // header and event held through the clear are taken in the first cycle of ready and link-up
    hdr_during_clear = 1'b1;
    hdr_queue[0].push_back(old_keys[0]);
    hdr_queue[1].push_back(old_keys[1]);
    new_keys.push_back(fresh_key(TYPE_TEID, -1, -1));
    evt_anticipate_word = keys_event(OP_CREATE, fresh_event_keys(-1, -1));
    evt_anticipate = 1'b1;
    wait_core(100);
    reg_read(ADDR_STATUS, value);
    if (value[1:0] != 2'b00) begin
      fail($sformatf("STATUS %08h during the table clear", value));
    end
    wait_link_up();
    wait_core(4);
    if (evt_anticipate || hdr_queue[0].size() != 0) begin
      fail("header or event held through the clear was not taken");
      evt_anticipate = 1'b0;
    end
    hdr_during_clear = 1'b0;
    reg_expect(ADDR_SCRATCH, scratch, "SCRATCH after a core reset");
    reg_expect(ADDR_STATUS, 32'd3, "STATUS after the clear");
    wait_quiet();
    lookup_keys(old_keys, 1'b0);
    check_counters(1'b1);

    // ref reset alone in traffic, with a request held through it
    prefill(100);
    start_mixed_traffic(16);
    wait_core(200);
    fork
      ref_reset_pulse(minimum_reset_ns());
      begin
        wait_ref(5);
        reg_exempt = 1'b1;
        reg_expect(ADDR_SCRATCH, 32'd0, "SCRATCH after a ref reset");
        reg_exempt = 1'b0;
      end
    join

    // an access in the first cycle after a ref reset ends
    fork
      ref_reset_pulse(minimum_reset_ns());
    join
    reg_last_end = -1.0;
    @(posedge ref_clk);
    reg_last_end = $realtime;
    reg_exempt = 1'b1;
    reg_expect(ADDR_ID, ID_VALUE, "ID in the first cycle after a ref reset");
    reg_exempt = 1'b0;
    wait_core(300);
    stop_traffic();
    wait_quiet();
    lookup_keys(model.known_keys, 1'b0);
    check_counters(1'b1);

    // a conversion that outlives a ref reset is never reported
    wait_ref(HOLDOFF_CYCLES);
    channel = 4'(random_range(0, 15));
    sensor_start(channel);
    sensor_starts++;
    reg_read(ADDR_SENSOR_CTRL, value);
    if (!value[8]) begin
      fail("sensor not busy after a start");
    end
    ref_reset_pulse(minimum_reset_ns());
    reg_read(ADDR_SENSOR_CTRL, value);
    if (!value[9] || value[8]) begin
      fail($sformatf("SENSOR_CTRL %08h after a ref reset, expected hold-off and not busy", value));
    end
    sensor_start(channel + 4'd1);
    while (ref_cycle - ref_release_cycle < CONVERSION_MAX + 12) begin
      reg_read(ADDR_SENSOR_RESULT, value);
      if (value[31]) begin
        fail($sformatf("SENSOR_RESULT %08h valid during the hold-off", value));
      end
    end
    do begin
      reg_read(ADDR_SENSOR_CTRL, value);
      holdoff_edges = ref_cycle - ref_release_cycle;
      if (value[9] && holdoff_edges > HOLDOFF_CYCLES + 12) begin
        fail($sformatf("hold-off still set %0d cycles after the ref reset", holdoff_edges));
        break;
      end
    end while (value[9]);
    if (holdoff_edges < HOLDOFF_CYCLES) begin
      fail($sformatf("hold-off ended %0d cycles after the ref reset, expected %0d", holdoff_edges, HOLDOFF_CYCLES));
    end
    sensor_start(channel + 4'd2);
    sensor_expect(channel + 4'd2, sensor_starts);
    sensor_starts++;

    // both resets at their minimum length from a random state, in either order
    for (int round = 0; round < 2; round++) begin
      prefill(50);
      start_mixed_traffic(8);
      reg_write_ok(ADDR_SCRATCH, random32() | 32'd1);
      wait_core(random_range(50, 300));
      fork
        begin
          if (round == 1) begin
            #(real'(random_range(0, 60)) * 1ns);
          end
          core_reset_pulse(minimum_reset_ns());
        end
        begin
          if (round == 0) begin
            #(real'(random_range(0, 60)) * 1ns);
          end
          ref_reset_pulse(minimum_reset_ns());
        end
      join
      stop_traffic();
      wait_link_up();
      reg_expect(ADDR_SCRATCH, 32'd0, "SCRATCH after both resets");
      wait_quiet();
      old_keys = model.known_keys;
      lookup_keys(old_keys, 1'b0);
      check_counters(1'b1);
    end

    // port outputs in a core reset that falls at six phases of core_clk
    foreach (reset_phases[index]) begin
      reset_outputs_low(reset_phases[index]);
    end

    // a core reset in each cycle of a register crossing, for a read and for a write
    for (int delay = 0; delay < crossing_cycles; delay++) begin
      reset_in_access(1'b0, delay, random_range(0, 9));
      reset_in_access(1'b1, delay, random_range(0, 9));
    end
    wait_quiet();
    check_counters(1'b1);
  endtask

  task automatic run_resync();
    bit [31:0] value;
    int held_shard;
    prefill(200);

    // resync in mid-traffic
    start_mixed_traffic(2);
    wait_core(random_range(200, 400));
    resync_request = 1'b1;
    wait_core(4);
    wait_link_up();
    wait_core(300);
    stop_traffic();
    wait_quiet();
    lookup_keys(model.known_keys, 1'b0);
    check_counters(1'b1);

    // a resync that must wait for events held by a starved shard
    held_shard = int'(seed % SHARDS);
    hold_four_events(held_shard);
    resync_request = 1'b1;
    wait_core(100);
    reg_read(ADDR_STATUS, value);
    if (value[2:0] != 3'b101) begin
      fail($sformatf("STATUS %08h during a held resync, expected resync in progress and link down", value));
    end
    if (link_seen) begin
      fail("evt_link_up high during a held resync");
    end
    gen_mode[0] = GEN_IDLE;
    wait_link_up();
    reg_read(ADDR_STATUS, value);
    if (value[2:0] != 3'b011) begin
      fail($sformatf("STATUS %08h after resync, expected 3", value));
    end
    wait_quiet();
    lookup_keys(model.known_keys, 1'b0);

    // events in link-down are dropped, and the one in the first cycle up is taken
    evt_anticipate_word = keys_event(OP_CREATE, fresh_event_keys(-1, -1));
    evt_anticipate = 1'b1;
    resync_request = 1'b1;
    wait_core(4);
    wait_link_up();
    wait_core(6);
    if (evt_anticipate) begin
      fail("event in the first cycle of link-up was not taken");
      evt_anticipate = 1'b0;
    end
    start_mixed_traffic(1);
    wait_core(500);
    stop_traffic();
    wait_quiet();
    lookup_keys(model.known_keys, 1'b0);
    check_counters(1'b1);
    if (resync_count != 3) begin
      fail($sformatf("%0d resync pulses seen, 3 sent", resync_count));
    end
  endtask

  // a read of a core register whose request is first sampled at edge R + first_edge, where R is the first ref_clk
  // edge that samples ref_rst_n high after a ref reset alone, with the core domain idle and out of reset
  task automatic ref_reset_then_read(input int first_edge);
    bit [31:0] expected;
    bit [31:0] value;
    bit failed;
    int edges;
    expected = 32'(model.events_accepted);
    wait_core(520);
    @(posedge ref_clk);
    #(ref_period_ns * 0.25 * 1ns);
    ref_rst_n = 1'b0;
    repeat (8) @(posedge ref_clk);
    #(ref_period_ns * 0.25 * 1ns);
    ref_rst_n = 1'b1;
    repeat (first_edge) @(posedge ref_clk);
    #(ref_period_ns * 0.25 * 1ns);
    reg_busy = 1'b1;
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = ADDR_EVT_ACCEPTED;
    reg_wdata = 32'd0;
    edges = 0;
    do begin
      @(posedge ref_clk);
      edges++;
    end while (reg_ack !== 1'b1 && edges < 600);
    value = reg_rdata;
    failed = reg_error;
    info($sformatf("EVT_ACCEPTED read first sampled at edge R+%0d after a ref reset: acknowledged after %0d edges, %s",
                   first_edge, edges, $sformatf("reg_error %0d data %0d", failed, value)));
    if (reg_ack !== 1'b1) begin
      fail($sformatf("read first sampled at edge R+%0d after a ref reset not acknowledged", first_edge));
    end else if (failed || value != expected) begin
      fail($sformatf("read of EVT_ACCEPTED first sampled at edge R+%0d after a ref reset: reg_error %0d data %0d, %s",
                     first_edge, failed, value, $sformatf("expected no error and %0d", expected)));
    end else if (first_edge > 4 && edges > CORE_ACK_EDGES_MAX) begin
      fail($sformatf("read first sampled at edge R+%0d after a ref reset acknowledged after %0d edges, above %0d", first_edge,
                     edges, CORE_ACK_EDGES_MAX));
    end
    end_request("");
  endtask

  task automatic run_regport_sensor();
    int first_edges [6] = '{2, 3, 4, 5, 6, 9};
    bit [31:0] value;
    bit failed;
    int kind;
    bit [3:0] channel;
    bit [31:0] scratch;
    longint holdoff_edges;
    wait_ref(HOLDOFF_CYCLES);

    // every address
    for (int address = 0; address < 256; address++) begin
      kind = register_kind(8'(address));
      reg_access(1'b0, 8'(address), 32'd0, value, failed);
      if (kind == 0) begin
        if (!failed || value != 0) begin
          fail($sformatf("unmapped %02h: reg_error %0d data %08h", address, failed, value));
        end
      end else begin
        if (failed) begin
          fail($sformatf("read of %02h failed", address));
        end
        case (8'(address))
          ADDR_ID: if (value != ID_VALUE) fail($sformatf("ID %08h", value));
          ADDR_STATUS: if (value != 32'd3) fail($sformatf("STATUS %08h, expected 3", value));
          ADDR_SENSOR_CTRL: if (value != 32'd0) fail($sformatf("SENSOR_CTRL %08h, expected 0", value));
          default: if (value != 32'd0) fail($sformatf("register %02h reads %08h, expected 0", address, value));
        endcase
      end
    end

    // writes to read-only and unmapped addresses fail and change nothing
    for (int address = 0; address < 256; address++) begin
      kind = register_kind(8'(address));
      if (kind == 1 || kind == 3 || (kind == 0 && (address < 8'h30 || chance(10)))) begin
        reg_expect_error(1'b1, 8'(address), random32());
      end
    end
    reg_expect(ADDR_ID, ID_VALUE, "ID after writes");
    reg_expect(ADDR_SENSOR_RESULT, 32'd0, "SENSOR_RESULT after writes");
    check_counters(1'b1);

    // scratch, back to back
    for (int index = 0; index < 8; index++) begin
      scratch = (index < 4) ? (32'd1 << (8 * index + index)) : random32();
      reg_write_ok(ADDR_SCRATCH, scratch);
      reg_expect(ADDR_SCRATCH, scratch, "SCRATCH");
    end
    reg_write_ok(ADDR_SCRATCH, 32'hffff_ffff);
    core_reset_pulse(minimum_reset_ns());
    wait_link_up();
    reg_expect(ADDR_SCRATCH, 32'hffff_ffff, "SCRATCH after a core reset");

    // counters and their clear
    for (int index = 0; index < 40; index++) begin
      hdr_queue[index % 2].push_back(fresh_key(TYPE_IPV6, -1, -1));
    end
    drain_lookups();
    check_counters(1'b1);
    reg_write_ok(ADDR_CONTROL, 32'd1);
    clear_bench_counts();
    reg_expect(ADDR_CONTROL, 32'd0, "CONTROL");
    check_counters(1'b1);

    // conversions on several channels
    for (int index = 0; index < 5; index++) begin
      channel = 4'(random_range(0, 15));
      sensor_start(channel);
      if (index == 2) begin
        sensor_start(channel + 4'd7);
      end
      reg_read(ADDR_SENSOR_CTRL, value);
      if (value[8] != 1'b1 || value[9] || (index != 2 && value[3:0] != channel)) begin
        fail($sformatf("SENSOR_CTRL %08h just after a start on channel %0d", value, channel));
      end
      reg_read(ADDR_SENSOR_RESULT, value);
      if (value[31]) begin
        fail("SENSOR_RESULT still valid after a start");
      end
      sensor_expect(channel, sensor_starts);
      sensor_starts++;
    end

    // hold-off after a ref reset
    ref_reset_pulse(minimum_reset_ns());
    reg_expect(ADDR_SCRATCH, 32'd0, "SCRATCH after a ref reset");
    reg_read(ADDR_SENSOR_CTRL, value);
    if (!value[9]) begin
      fail($sformatf("SENSOR_CTRL %08h after a ref reset, expected hold-off", value));
    end
    sensor_start(4'd3);
    reg_read(ADDR_SENSOR_CTRL, value);
    if (value[8]) begin
      fail("a start in the hold-off began a conversion");
    end
    do begin
      reg_read(ADDR_SENSOR_CTRL, value);
      holdoff_edges = ref_cycle - ref_release_cycle;
      if (value[9] && holdoff_edges > HOLDOFF_CYCLES + 12) begin
        fail($sformatf("hold-off still set %0d cycles after the ref reset", holdoff_edges));
        break;
      end
    end while (value[9]);
    if (holdoff_edges < HOLDOFF_CYCLES) begin
      fail($sformatf("hold-off ended %0d cycles after the ref reset, expected %0d", holdoff_edges, HOLDOFF_CYCLES));
    end
    reg_expect(ADDR_SENSOR_RESULT, 32'd0, "SENSOR_RESULT after the hold-off");
    sensor_start(4'd9);
    sensor_expect(4'd9, sensor_starts);
    sensor_starts++;
    check_counters(1'b1);

    // a core register read right after a ref reset alone
    for (int index = 0; index < 3; index++) begin
      evt_queue.push_back(keys_event(OP_CREATE, fresh_event_keys(-1, -1)));
    end
    wait_quiet();
    foreach (first_edges[index]) begin
      ref_reset_then_read(first_edges[index]);
    end
    check_counters(1'b1);
  endtask

  // the counterexamples of the Murphi models, with the design's sizes
  task automatic run_model_cases();
    key_t group [$];
    key_t movers [$];
    key_t keys [$];
    key_t members [$];
    bit [31:0] offsets [$];
    bit [31:0] offset;
    bit [18:0] group_hash_value;
    key_t key;
    int shard;
    int rises;
    int deleted;
    prefill(60);

    // event link, second restart while the link is down: the pulse is ignored and the link rises once
    for (int round = 0; round < 3; round++) begin
      rises = link_rises;
      resync_request = 1'b1;
      wait_core(random_range(4, 11));
      if (link_seen) begin
        fail("evt_link_up not low after a resync pulse");
      end
      resync_request = 1'b1;
      auto_kind = AUTO_WORKLOAD;
      evt_interval = 0;
      evt_due = cycle;
      evt_auto = 1'b1;
      wait_link_up();
      wait_core(60);
      if (link_rises != rises + 1 || !link_seen) begin
        fail($sformatf("a second resync pulse in link-down gave %0d rises of evt_link_up, expected 1", link_rises - rises));
      end
      evt_auto = 1'b0;
      wait_quiet();
    end

    // event link, restart while the initial credits of a rise are on their way
    for (int delay = 1; delay <= 5; delay++) begin
      resync_after_rise = delay;
      resync_request = 1'b1;
      auto_kind = AUTO_WORKLOAD;
      evt_interval = 0;
      evt_due = cycle;
      evt_auto = 1'b1;
      wait_core(40);
      wait_link_up();
      wait_core(40);
      wait_link_up();
      evt_auto = 1'b0;
      wait_quiet();
    end
    resync_after_rise = 2;
    core_reset_pulse(minimum_reset_ns());
    auto_kind = AUTO_WORKLOAD;
    evt_interval = 0;
    evt_auto = 1'b1;
    wait_link_up();
    wait_core(40);
    wait_link_up();
    evt_auto = 1'b0;
    wait_quiet();
    check_counters(1'b1);

    // shard, a victim in flight between its slots: movers share the subtable 0 bucket of a group of
    // eight, the group fills that bucket's partner, and each later group key displaces a mover
    shard = random_below(SHARDS);
    group_teids(shard, 8, group);
    group_hash_value = model.hash_of(group[0]);
    teid_offsets(19'h007ff, offsets);
    while (movers.size() < 4) begin
      offset = 32'd0;
      foreach (offsets[index]) begin
        if (chance(50)) begin
          offset = offset ^ offsets[index];
        end
      end
      key = group[0] ^ {34'd0, offset};
      if (model.hash_of(key) == group_hash_value || model.known.exists(key) || listed(movers, key)) begin
        continue;
      end
      movers.push_back(key);
    end
    foreach (movers[index]) begin
      evt_queue.push_back(group_event(OP_CREATE, movers[index], shard));
    end
    for (int index = 0; index < 4; index++) begin
      evt_queue.push_back(group_event(OP_CREATE, group[index], shard));
    end
    wait_quiet();
    gen_list = movers;
    for (int index = 0; index < 4; index++) begin
      gen_list.push_back(group[index]);
    end
    gen_mode[0] = GEN_LIST;
    gen_mode[1] = GEN_LIST;
    gen_rate[0] = 60;
    gen_rate[1] = 40;
    wait_core(50);
    for (int index = 4; index < 8; index++) begin
      evt_queue.push_back(group_event(OP_CREATE, group[index], shard));
      gen_list.push_back(group[index]);
      wait_operations();
      wait_core(30);
    end
    stop_traffic();
    wait_quiet();
    keys = movers;
    foreach (group[index]) begin
      keys.push_back(group[index]);
    end
    lookup_keys(keys, 1'b1);
    if (count_probe_hits(keys) != 12 || count_probe_stash(keys) != 0) begin
      fail($sformatf("movers and group: %0d of 12 found, %0d in the stash", count_probe_hits(keys), count_probe_stash(keys)));
    end

    // shard, parked placement after deletes: eight parked keys, then slot keys deleted one at a time
    shard = (shard + 1 + random_below(SHARDS - 1)) % SHARDS;
    group_teids(shard, 16, group);
    foreach (group[index]) begin
      evt_queue.push_back(group_event(OP_CREATE, group[index], shard));
    end
    wait_quiet();
    gen_list = group;
    gen_mode[0] = GEN_LIST;
    gen_mode[1] = GEN_LIST;
    gen_rate[0] = 50;
    gen_rate[1] = 50;
    members = group;
    deleted = 0;
    for (int step = 0; step < 6; step++) begin
      gen_mode[0] = GEN_IDLE;
      gen_mode[1] = GEN_IDLE;
      lookup_keys(members, 1'b1);
      if (count_probe_stash(members) != (16 - deleted > 8 ? 8 - deleted : 0)) begin
        fail($sformatf("after %0d deletes %0d group keys in the stash, expected %0d", deleted, count_probe_stash(members),
                       16 - deleted > 8 ? 8 - deleted : 0));
      end
      key = members[0];
      foreach (members[index]) begin
        if (probe_hit.exists(members[index]) && probe_hit[members[index]] && !probe_stash[members[index]]
            && model.is_present(members[index])) begin
          key = members[index];
          if (chance(50)) begin
            break;
          end
        end
      end
      gen_mode[0] = GEN_LIST;
      gen_mode[1] = GEN_LIST;
      evt_queue.push_back(group_event(OP_DELETE, key, shard));
      deleted++;
      wait_operations();
      wait_core(20);
    end
    stop_traffic();
    wait_quiet();

    // shard, held result against a table write: one key on both streams while it is created, changed and deleted
    for (int round = 0; round < 6; round++) begin
      event_keys_t event_keys;
      event_keys = fresh_event_keys(-1, -1);
      one_key = chance(50) ? teid_of(event_keys) : ue_of(event_keys);
      gen_mode[0] = GEN_ONE_KEY;
      gen_mode[1] = GEN_ONE_KEY;
      gen_rate[0] = random_range(30, 100);
      gen_rate[1] = random_range(30, 100);
      wait_core(20);
      for (int step = 0; step < 3; step++) begin
        evt_queue.push_back(keys_event(step == 0 ? OP_CREATE : (step == 1 ? OP_MODIFY : OP_DELETE), event_keys));
        wait_operations();
        wait_core(40);
      end
      stop_traffic();
      drain_lookups();
    end
    wait_quiet();
    check_counters(1'b1);
  endtask

  // probe results against the exact engine model: found or not, and in the stash or not
  function automatic void exact_check(input key_t keys [$], input string step);
    int wrong;
    wrong = 0;
    foreach (keys[index]) begin
      if (!probe_hit.exists(keys[index])) begin
        continue;
      end
      if (probe_hit[keys[index]] != model.engine.present(keys[index])
          || probe_stash[keys[index]] != model.engine.in_stash(keys[index])) begin
        wrong++;
        if (wrong <= 4) begin
          fail($sformatf("%s: %s in shard %0d found %0d stash %0d, the engine rules give found %0d stash %0d", step,
                         key_text(keys[index]), model.shard_of(keys[index]), probe_hit[keys[index]],
                         probe_stash[keys[index]], model.engine.present(keys[index]), model.engine.in_stash(keys[index])));
        end
      end
    end
    if (wrong > 0) begin
      fail($sformatf("%s: %0d keys placed against the engine rules", step, wrong));
    end
  endfunction

  task automatic probe_exact(input key_t keys [$], input string step);
    probe_hit.delete();
    probe_stash.delete();
    lookup_keys(keys, 1'b1);
    exact_check(keys, step);
  endtask

  task automatic expect_engine_outcomes();
    reg_expect(ADDR_OP_DONE, 32'(model.engine.outcome_count[OUTCOME_DONE]), "OP_DONE by the engine rules");
    reg_expect(ADDR_OP_PARKED, 32'(model.engine.outcome_count[OUTCOME_PARKED]), "OP_PARKED by the engine rules");
    reg_expect(ADDR_OP_TABLE_FULL, 32'(model.engine.outcome_count[OUTCOME_TABLE_FULL]),
               "OP_TABLE_FULL by the engine rules");
    reg_expect(ADDR_OP_DUPLICATE, 32'(model.engine.outcome_count[OUTCOME_DUPLICATE]), "OP_DUPLICATE by the engine rules");
    reg_expect(ADDR_OP_NOT_FOUND, 32'(model.engine.outcome_count[OUTCOME_NOT_FOUND]), "OP_NOT_FOUND by the engine rules");
  endtask

  localparam bit [7:0] outcome_addresses [5] = '{ADDR_OP_DONE, ADDR_OP_DUPLICATE, ADDR_OP_NOT_FOUND, ADDR_OP_TABLE_FULL,
                                                 ADDR_OP_PARKED};

  task automatic read_outcome_sum(output longint sum);
    bit [31:0] value;
    sum = 0;
    foreach (outcome_addresses[index]) begin
      reg_read(outcome_addresses[index], value);
      sum += value;
    end
  endtask

  // keys of one full bucket pair in each shard, whose extra keys park, and keys outside it whose deletes start
  // the retry of a parked entry
  key_t ring_group [SHARDS][$];
  key_t ring_plain [SHARDS][$];

  function automatic bit [STASH_DEPTH-1:0] parked_entries(input int shard);
    bit [STASH_DEPTH-1:0] entries;
    for (int entry = 0; entry < STASH_DEPTH; entry++) begin
      entries[entry] = model.engine.stash_parked[shard][entry];
    end
    return entries;
  endfunction

  // The last operation that changes a shard's table is a delete with outcome done, so the tables are at rest
  // once OP_DONE reaches the count of the engine rules. This is quicker than reading every outcome counter.
  task automatic wait_done_count();
    bit [31:0] value;
    wait_events_sent();
    for (int poll = 0; poll < 2000; poll++) begin
      reg_read(ADDR_OP_DONE, value);
      if (value == 32'(model.engine.outcome_count[OUTCOME_DONE])) begin
        return;
      end
      if (value > 32'(model.engine.outcome_count[OUTCOME_DONE])) begin
        break;
      end
    end
    fail($sformatf("OP_DONE reads %0d, the engine rules give %0d", value, model.engine.outcome_count[OUTCOME_DONE]));
  endtask

  // each shard's stash is shaped into the same ring of parked entries, and one more retry than the ring has
  // entries is started, so that every entry of the ring is retried once with the pointer just after the entry
  // before it. A retry in a full bucket pair walks and parks its last victim in the same entry, so the ring stays.
  task automatic retry_ring(input bit [STASH_DEPTH-1:0] ring);
    int creates [SHARDS];
    int most;
    int highest;
    bit chosen [key_t];
    key_t key;
    key_t keys [$];

    // free entries up to the highest missing ring entry are filled, lowest first, by keys that park
    most = 0;
    for (int shard = 0; shard < SHARDS; shard++) begin
      highest = -1;
      for (int entry = 0; entry < STASH_DEPTH; entry++) begin
        if (ring[entry] && !model.engine.stash_parked[shard][entry]) begin
          highest = entry;
        end
      end
      creates[shard] = 0;
      for (int entry = 0; entry <= highest; entry++) begin
        creates[shard] += int'(!model.engine.stash_valid[shard][entry]);
      end
      if (creates[shard] > most) begin
        most = creates[shard];
      end
    end
    for (int index = 0; index < most; index++) begin
      for (int shard = 0; shard < SHARDS; shard++) begin
        if (index >= creates[shard]) begin
          continue;
        end
        foreach (ring_group[shard][member]) begin
          key = ring_group[shard][member];
          if (!model.engine.present(key) && !chosen.exists(key)) begin
            chosen[key] = 1'b1;
            evt_queue.push_back(group_event(OP_CREATE, key, shard));
            break;
          end
        end
      end
    end
    for (int index = 0; index <= $countones(ring); index++) begin
      for (int shard = 0; shard < SHARDS; shard++) begin
        key = fresh_key(TYPE_TEID, shard, -1);
        ring_plain[shard].push_back(key);
        evt_queue.push_back(group_event(OP_CREATE, key, shard));
      end
    end
    wait_events_sent();

    // entries outside the ring are freed by deleting their keys, which starts no retry
    for (int entry = 0; entry < STASH_DEPTH; entry++) begin
      for (int shard = 0; shard < SHARDS; shard++) begin
        if (model.engine.stash_valid[shard][entry] && !ring[entry]) begin
          evt_queue.push_back(group_event(OP_DELETE, model.engine.stash_key[shard][entry], shard));
        end
      end
    end
    wait_events_sent();
    for (int shard = 0; shard < SHARDS; shard++) begin
      if (parked_entries(shard) != ring) begin
        fail($sformatf("shard %0d has parked entries %04h by the engine rules, the run needs %04h", shard,
                       parked_entries(shard), ring));
      end
    end

    // retries, each started by the delete of a key outside the bucket pair
    for (int index = 0; index <= $countones(ring); index++) begin
      for (int shard = 0; shard < SHARDS; shard++) begin
        evt_queue.push_back(group_event(OP_DELETE, ring_plain[shard].pop_front(), shard));
      end
    end
    wait_done_count();
    for (int shard = 0; shard < SHARDS; shard++) begin
      foreach (ring_group[shard][member]) begin
        keys.push_back(ring_group[shard][member]);
      end
    end
    probe_exact(keys, $sformatf("retry ring %04h", ring));
  endtask

  task automatic run_retry_rings();
    key_t group [$];
    bit [STASH_DEPTH-1:0] rings [$];

    // empty stashes, then a full bucket pair in every shard
    for (int entry = 0; entry < STASH_DEPTH; entry++) begin
      for (int shard = 0; shard < SHARDS; shard++) begin
        if (model.engine.stash_valid[shard][entry]) begin
          if (model.engine.stash_key[shard][entry][65:64] != TYPE_TEID) begin
            fail("a stash entry holds a key that is not a TEID");
          end
          evt_queue.push_back(group_event(OP_DELETE, model.engine.stash_key[shard][entry], shard));
        end
      end
    end
    for (int shard = 0; shard < SHARDS; shard++) begin
      group_teids(shard, BUCKET_PAIR_SLOTS + 18, group);
      ring_group[shard] = group;
    end
    for (int index = 0; index < BUCKET_PAIR_SLOTS; index++) begin
      for (int shard = 0; shard < SHARDS; shard++) begin
        evt_queue.push_back(group_event(OP_CREATE, ring_group[shard][index], shard));
      end
    end
    wait_events_sent();

    // The rings give every distance from 0 to 15 between the pointer and an entry at an odd index, and the
    // distance 15 to an entry at an even index with no parked entry after it.
    rings = {16'h0001, 16'h0002, 16'h000a, 16'h0022, 16'h0082, 16'h0202, 16'h0867, 16'h0081, 16'h0102, 16'h0042,
             16'h0012, 16'h0006};
    foreach (rings[index]) begin
      retry_ring(rings[index]);
    end
    wait_quiet();
    for (int shard = 0; shard < SHARDS; shard++) begin
      if (model.engine.retry_offsets[shard][1] != '1 || !model.engine.retry_offsets[shard][0][STASH_DEPTH-1]) begin
        fail($sformatf("shard %0d retried odd entries at distances %04h and even ones at %04h from the pointer",
                       shard, model.engine.retry_offsets[shard][1], model.engine.retry_offsets[shard][0]));
      end
    end
  endtask

  // every shard with a full stash of parked keys in two bucket pairs, deletes and re-creates checked against the
  // engine rules, then one shard at a time under one-key and one-shard traffic
  task automatic run_engine();
    key_t group [$];
    key_t all_keys [$];
    key_t extra_keys [$];
    key_t deleted [$];
    key_t choices [$];
    key_t trigger_keys [$];
    key_t key;
    longint sum;
    int choice;
    model.engine_on = 1'b1;

    // per shard, group 0 fills its buckets and stash entries 0 to 7, group 1 its buckets and entries 8 to 15
    for (int half = 0; half < 2; half++) begin
      for (int shard = 0; shard < SHARDS; shard++) begin
        group_teids(shard, 2 * BUCKET_PAIR_SLOTS + 1, group);
        foreach (group[index]) begin
          if (index < 2 * BUCKET_PAIR_SLOTS) begin
            all_keys.push_back(group[index]);
          end else begin
            extra_keys.push_back(group[index]);
          end
        end
      end
      for (int index = 0; index < 2 * BUCKET_PAIR_SLOTS; index++) begin
        for (int shard = 0; shard < SHARDS; shard++) begin
          key = all_keys[(half * SHARDS + shard) * 2 * BUCKET_PAIR_SLOTS + index];
          evt_queue.push_back(group_event(OP_CREATE, key, shard));
        end
      end
      wait_quiet();
    end

    // full stash: a key with free buckets is still placed, a key of a full bucket pair is rejected
    for (int shard = 0; shard < SHARDS; shard++) begin
      key = fresh_key(TYPE_TEID, shard, -1);
      all_keys.push_back(key);
      evt_queue.push_back(group_event(OP_CREATE, key, shard));
      evt_queue.push_back(group_event(OP_CREATE, extra_keys[shard], shard));
    end
    wait_quiet();
    foreach (extra_keys[index]) begin
      all_keys.push_back(extra_keys[index]);
    end
    probe_exact(all_keys, "full stash");
    for (int shard = 0; shard < SHARDS; shard++) begin
      if (model.engine.parked_count(shard) != STASH_DEPTH) begin
        fail($sformatf("engine rules give %0d parked keys in shard %0d, the run needs %0d", model.engine.parked_count(shard),
                       shard, STASH_DEPTH));
      end
    end
    check_counters(1'b1);
    expect_engine_outcomes();

    // parked keys of group 0 leave the stash first, so that placements and retries reach entries 8 to 15
    for (int round = 0; round < 10; round++) begin
      for (int shard = 0; shard < SHARDS; shard++) begin
        choices.delete();
        choice = round < 2 ? 0 : random_below(10);
        foreach (all_keys[index]) begin
          if (model.shard_of(all_keys[index]) != shard || !model.engine.present(all_keys[index])) begin
            continue;
          end
          if (choice < 3 ? model.engine.in_stash(all_keys[index]) : !model.engine.in_stash(all_keys[index])) begin
            if (round >= 2 || index % (2 * BUCKET_PAIR_SLOTS) < 12) begin
              choices.push_back(all_keys[index]);
            end
          end
        end
        if (choice >= 8 && deleted.size() > 0) begin
          key = deleted[random_below(deleted.size())];
          if (model.shard_of(key) == shard && !model.engine.present(key)) begin
            evt_queue.push_back(group_event(OP_CREATE, key, shard));
            continue;
          end
        end
        if (choices.size() == 0) begin
          continue;
        end
        key = choices[random_below(choices.size())];
        deleted.push_back(key);
        evt_queue.push_back(group_event(OP_DELETE, key, shard));
        if (chance(30)) begin
          evt_queue.push_back(group_event(OP_MODIFY, choices[random_below(choices.size())], shard));
        end
      end
      wait_quiet();
      probe_exact(all_keys, $sformatf("deletes, round %0d", round));
    end
    check_counters(1'b1);
    expect_engine_outcomes();

    // a few parked entries with gaps between them, and deletes of keys outside the group buckets, so that each
    // delete retries the next parked entry in turn from changing pointer positions
    for (int shard = 0; shard < SHARDS; shard++) begin
      choices.delete();
      foreach (all_keys[index]) begin
        if (model.shard_of(all_keys[index]) == shard && model.engine.in_stash(all_keys[index])) begin
          choices.push_back(all_keys[index]);
        end
      end
      for (int index = choices.size() - 1; index > 0; index--) begin
        int other;
        other = random_below(index + 1);
        key = choices[index];
        choices[index] = choices[other];
        choices[other] = key;
      end
      for (int index = random_range(1, 3); index < choices.size(); index++) begin
        deleted.push_back(choices[index]);
        evt_queue.push_back(group_event(OP_DELETE, choices[index], shard));
      end
      for (int index = 0; index < 2; index++) begin
        key = fresh_key(TYPE_TEID, shard, -1);
        all_keys.push_back(key);
        trigger_keys.push_back(key);
        evt_queue.push_back(group_event(OP_CREATE, key, shard));
      end
    end
    wait_quiet();
    probe_exact(all_keys, "sparse stash");
    for (int round = 0; round < 14; round++) begin
      for (int shard = 0; shard < SHARDS; shard++) begin
        foreach (trigger_keys[index]) begin
          if (model.shard_of(trigger_keys[index]) == shard && model.is_present(trigger_keys[index])) begin
            evt_queue.push_back(group_event(OP_DELETE, trigger_keys[index], shard));
            break;
          end
        end
        key = fresh_key(TYPE_TEID, shard, -1);
        all_keys.push_back(key);
        trigger_keys.push_back(key);
        evt_queue.push_back(group_event(OP_CREATE, key, shard));
        choice = random_below(10);
        choices.delete();
        foreach (deleted[index]) begin
          if (model.shard_of(deleted[index]) == shard && !model.is_present(deleted[index])) begin
            choices.push_back(deleted[index]);
          end
        end
        if (choice < 3 && choices.size() > 0) begin
          evt_queue.push_back(group_event(OP_CREATE, choices[random_below(choices.size())], shard));
        end else if (choice < 5 && model.engine.parked_count(shard) > 1) begin
          choices.delete();
          foreach (all_keys[index]) begin
            if (model.shard_of(all_keys[index]) == shard && model.engine.in_stash(all_keys[index])) begin
              choices.push_back(all_keys[index]);
            end
          end
          key = choices[random_below(choices.size())];
          deleted.push_back(key);
          evt_queue.push_back(group_event(OP_DELETE, key, shard));
        end
      end
      if (round % 2 == 1) begin
        wait_quiet();
        probe_exact(all_keys, $sformatf("retries, round %0d", round));
      end
    end
    check_counters(1'b1);
    expect_engine_outcomes();

    for (int shard = 0; shard < SHARDS; shard++) begin
      // one present key on both streams at random rates, so that a shard pairs them in both lane orders
      one_key = all_keys[shard * 2 * BUCKET_PAIR_SLOTS];
      foreach (all_keys[index]) begin
        if (model.shard_of(all_keys[index]) == shard && model.engine.in_stash(all_keys[index])) begin
          one_key = all_keys[index];
        end
      end
      gen_mode[0] = GEN_ONE_KEY;
      gen_mode[1] = GEN_ONE_KEY;
      gen_rate[0] = random_range(30, 90);
      gen_rate[1] = random_range(30, 90);
      wait_core(120);

      // at full rate on both streams the held result leaves the engine its cycles, also across a stash write
      gen_rate[0] = 100;
      gen_rate[1] = 100;
      wait_core(20);
      evt_queue.push_back(group_event(OP_MODIFY, one_key, shard));
      for (int index = 0; index < 3; index++) begin
        key = fresh_key(TYPE_TEID, shard, -1);
        all_keys.push_back(key);
        evt_queue.push_back(group_event(OP_CREATE, key, shard));
      end
      wait_events_sent();
      wait_core(200);
      read_outcome_sum(sum);
      if (sum != model.ops_total) begin
        fail($sformatf("shard %0d with one key on both streams at full rate: %0d of %0d operations done", shard, sum,
                       model.ops_total));
      end
      stop_traffic();
      drain_lookups();

      // distinct keys of one shard on both streams, in bursts that fill its queue from every position
      focus_shard = shard;
      gen_mode[0] = GEN_SHARD;
      gen_mode[1] = GEN_SHARD;
      for (int burst = 0; burst < 8; burst++) begin
        gen_rate[0] = 100;
        gen_rate[1] = random_range(60, 100);
        wait_core(random_range(8, 40));
        gen_rate[0] = 0;
        gen_rate[1] = 0;
        wait_core(random_range(1, 16));
      end
      stop_traffic();
      drain_lookups();
    end
    wait_quiet();
    for (int shard = 0; shard < SHARDS; shard++) begin
      info($sformatf("shard %0d: %0d parked placements and %0d retries by the engine rules", shard,
                     model.engine.placements[shard], model.engine.retries[shard]));
    end
    probe_exact(all_keys, "after the traffic");
    check_counters(1'b1);
    expect_engine_outcomes();

    // the parked entry that a retry takes, from every distance to the pointer
    run_retry_rings();
    check_counters(1'b1);
    expect_engine_outcomes();
  endtask

  task automatic run_backpressure();
    int run_cycles;
    run_cycles = plusarg_int("cycles", 6000);
    prefill(300);
    model.settle_cycles = 4000;
    start_mixed_traffic(16);
    ready_mode[0] = READY_SPANS;
    ready_mode[1] = READY_SPANS;
    ready_span[0] = 0;
    ready_span[1] = random_range(100, 300);
    wait_core(run_cycles / 2);
    ready_mode[0] = READY_RANDOM;
    ready_percent[0] = 50;
    ready_mode[1] = READY_LOW;
    wait_core(400);
    ready_mode[1] = READY_SPANS;
    wait_core(run_cycles / 2);
    stop_traffic();
    wait_quiet();
    model.settle_cycles = 0;
    info($sformatf("most lookups in flight: %0d and %0d", max_in_flight[0], max_in_flight[1]));
    for (int stream = 0; stream < 2; stream++) begin
      if (max_in_flight[stream] != ROB_DEPTH) begin
        fail($sformatf("stream %0d reached %0d lookups in flight, the reorder buffer holds %0d", stream,
                       max_in_flight[stream], ROB_DEPTH));
      end
    end
    lookup_keys(model.known_keys, 1'b0);
    check_counters(1'b1);
  endtask

  // clocks
  initial begin
    core_clk = 1'b0;
    wait (period_ns > 0.0);
    forever begin
      #(period_ns * 0.5 * 1ns);
      core_clk = ~core_clk;
    end
  end

  initial begin
    ref_clk = 1'b0;
    wait (ref_period_ns > 0.0);
    #(ref_phase_ns * 1ns);
    forever begin
      ref_clk = 1'b1;
      #(ref_period_ns * 0.5 * 1ns);
      ref_clk = 1'b0;
      #(ref_period_ns * 0.5 * 1ns);
    end
  end

  // watchdog
  initial begin
    wait (watchdog_us > 0.0);
    #(watchdog_us * 1000.0 * 1ns);
    fail($sformatf("watchdog: run %s did not finish in %0.0f us", test_name, watchdog_us));
    finish_run();
  end

  initial begin
    wait (errors > 60);
    fail("too many errors");
    finish_run();
  end

  // main sequence
  initial begin
    core_rst_n = 1'b0;
    ref_rst_n = 1'b0;
    hdr_valid = 2'b00;
    hdr_data[0] = '0;
    hdr_data[1] = '0;
    res_ready = 2'b11;
    evt_valid = 1'b0;
    evt_data = '0;
    evt_resync = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int stream = 0; stream < 2; stream++) begin
      gen_mode[stream] = GEN_IDLE;
      gen_rate[stream] = 100;
      ready_mode[stream] = READY_HIGH;
      ready_percent[stream] = 100;
      ready_span[stream] = 0;
      head_first_valid[stream] = -1;
      res_hold[stream] = 1'b0;
      max_in_flight[stream] = 0;
      next_hdr_valid[stream] = 1'b0;
      next_res_ready[stream] = 1'b1;
    end
    for (int shard = 0; shard < SHARDS; shard++) begin
      shard_lookups[shard] = 0;
    end
    next_evt_valid = 1'b0;
    next_evt_resync = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    ref_period_ns = 10.014;
    ref_phase_ns = 3.37;
    watchdog_us = test_name == "churn" ? 400.0 : 150.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    trace_registers = $test$plusargs("trace_registers");
    random_state = seed_state(seed);
    tag_counter[0] = 12'(random32());
    tag_counter[1] = 12'(random32());
    model = new();
    build_teid_kernel();
    $display("INFO: test %s seed %0d core period %0.3f ns ref period %0.3f ns", test_name, seed, period_ns, ref_period_ns);

    power_on();
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "fill": run_fill();
      "saturation": run_saturation();
      "churn": run_churn();
      "control": run_control();
      "resets": run_resets();
      "resync": run_resync();
      "regport_sensor": run_regport_sensor();
      "backpressure": run_backpressure();
      "model_cases": run_model_cases();
      "engine": run_engine();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    info($sformatf("run ends after %0d core cycles", cycle));
    finish_run();
  end

endmodule
