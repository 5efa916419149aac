module shard_engine
  import upp_pkg::*;
(
  input  logic                                              clk,
  input  logic                                              rst_n,
  input  logic                                              scan_en,
  input  logic                                              op_valid,
  input  logic [OP_BITS-1:0]                                op_data,
  output logic                                              op_credit,
  output logic                                              ret_op_valid,
  output logic [2:0]                                        ret_op_code,
  output logic                                              clear_done,
  input  logic                                              engine_grant,
  output logic [1:0]                                        engine_read,
  output logic [1:0]                                        engine_write,
  output logic [1:0][BUCKET_BITS-1:0]                       engine_address,
  output logic [TYPE_BITS+KEY_BITS-1:0]                     engine_type_key,
  output logic [7:0][127:0]                                 sram_wdata,
  input  logic [7:0][TYPE_BITS+KEY_BITS+SESSION_BITS+QOS_BITS:0] slot_word,
  input  logic [1:0][3:0]                                   bucket_version,
  input  logic [7:0]                                        search_slot_match,
  input  logic [STASH_DEPTH-1:0]                            search_stash_match,
  input  logic [STASH_DEPTH-1:0]                            stash_valid,
  input  logic [STASH_DEPTH-1:0]                            stash_parked,
  input  logic [STASH_DEPTH-1:0][TYPE_BITS+KEY_BITS-1:0]    stash_type_key,
  input  logic [STASH_DEPTH-1:0][2*BUCKET_BITS-1:0]         stash_buckets,
  input  logic [STASH_DEPTH-1:0][SESSION_BITS+QOS_BITS-1:0] stash_session_qos,
  output logic                                              stash_write_state,
  output logic                                              stash_write_entry,
  output logic                                              stash_write_payload,
  output logic [$clog2(STASH_DEPTH)-1:0]                    stash_write_index,
  output logic                                              stash_write_valid,
  output logic                                              stash_write_parked,
  output logic [TYPE_BITS+KEY_BITS-1:0]                     stash_write_type_key,
  output logic [2*BUCKET_BITS-1:0]                          stash_write_buckets,
  output logic [SESSION_BITS+QOS_BITS-1:0]                  stash_write_session_qos
);

  localparam int INDEX_BITS = $clog2(STASH_DEPTH);
  localparam int OP_POINTER_BITS = $clog2(OP_QUEUE_DEPTH);
  localparam int TYPE_KEY_BITS = TYPE_BITS + KEY_BITS;
  localparam int PAYLOAD_BITS = SESSION_BITS + QOS_BITS;
  localparam int WORD_BITS = TYPE_KEY_BITS + PAYLOAD_BITS;
  localparam int MOVE_BITS = $clog2(MOVE_LIMIT + 1);

  typedef enum logic [2:0] {
    STATE_CLEAR,
    STATE_IDLE,
    STATE_READ,
    STATE_WAIT,
    STATE_EVAL,
    STATE_WRITE,
    STATE_PARK_CHECK,
    STATE_RETRY_PICK
  } state_t;

  // what the evaluation after a read decides
  typedef enum logic [1:0] {
    PHASE_SEARCH,
    PHASE_RETRY,
    PHASE_WALK,
    PHASE_REREAD
  } phase_t;

  // what a bucket write does
  typedef enum logic [2:0] {
    KIND_PLACE,
    KIND_FIRST,
    KIND_MOVE,
    KIND_MODIFY,
    KIND_DELETE
  } kind_t;

  state_t state;
  phase_t phase;
  kind_t  kind;

  logic [OP_BITS-1:0]         op_entry [OP_QUEUE_DEPTH];
  logic [OP_POINTER_BITS-1:0] op_read_pointer;
  logic [OP_POINTER_BITS-1:0] op_write_pointer;
  logic [OP_POINTER_BITS:0]   op_count;
  logic [OP_BITS-1:0]         op_head;
  logic                       op_pop;

  logic [1:0]           op_code;
  logic [WORD_BITS-1:0] op_word;

  logic [BUCKET_BITS-1:0] clear_address;

  logic [1:0]                   image_load;
  logic [3:0][WORD_BITS:0]      image_word [2];
  logic [3:0]                   image_version [2];
  logic [BUCKET_BITS-1:0]       image_bucket [2];
  logic [1:0]                   read_mask;

  logic                         subtable;
  logic                         source_stash;
  logic [INDEX_BITS-1:0]        source_index;
  logic [INDEX_BITS-1:0]        walk_index;
  logic [MOVE_BITS-1:0]         moves;
  logic [1:0]                   victim_counter;
  logic [1:0][BUCKET_BITS-1:0]  victim_bucket;
  logic [1:0]                   found_slot;
  logic                         place_then_retry;
  logic                         in_retry;
  logic [INDEX_BITS-1:0]        retry_pointer;

  logic [1:0]                   last_write_valid;
  logic [BUCKET_BITS-1:0]       last_write_bucket [2];
  logic [3:0]                   last_write_version [2];

  logic [TYPE_KEY_BITS-1:0] hash_type_key;
  // the shard select bits of the hash are not needed inside the shard
  /* verilator lint_off UNUSEDSIGNAL */
  logic [HASH_BITS-1:0]     hash;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [1:0]               image_free;
  logic [1:0]               image_free_slot [2];
  logic [WORD_BITS-1:0]     victim_word;
  logic [2:0]               victim_slot;
  // the valid bit of the victim's read word is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WORD_BITS:0]       victim_read;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                     victim_clk;
  logic                     clearing;
  logic                     move_kind;
  logic                     write_request;
  logic                     write_done;

  // the write planned in the cycle before a bucket write
  logic                     plan_load;
  kind_t                    plan_kind;
  logic                     plan_subtable;
  logic [1:0]               plan_slot;
  logic [WORD_BITS-1:0]     plan_source;
  logic                     plan_guard;
  logic                     plan_park;
  logic [MOVE_BITS-1:0]     walk_limit;
  logic [1:0]               guard_mismatch;
  logic                     write_clk;
  logic [3:0]               write_mask;
  logic [WORD_BITS:0]       write_word;
  logic                     write_guard;
  logic                     write_park;
  logic                     write_walk;

  logic                     found_in_table;
  logic                     found_subtable;
  logic [1:0]               found_table_slot;
  logic                     found_in_stash;
  logic [INDEX_BITS-1:0]    found_stash_index;
  logic                     stash_free_any;
  logic [INDEX_BITS-1:0]    stash_free_index;
  logic [STASH_DEPTH-1:0]   park_match;
  logic                     park_found;
  logic                     park_match_any;
  logic [INDEX_BITS-1:0]    park_match_index;
  logic                     retry_any;
  logic [INDEX_BITS-1:0]    retry_index;
  logic [2*BUCKET_BITS-1:0] retry_buckets;
  logic                     eval_stash_modify;
  logic                     eval_stash_delete;

  logic                     finish;
  logic [2:0]               finish_code;

  // operation queue
  for (genvar index = 0; index < OP_QUEUE_DEPTH; index++) begin : g_op_entry
    logic op_clk;

    clock_gate u_op_gate (
      .clk(clk),
      .enable(op_valid && op_write_pointer == OP_POINTER_BITS'(index)),
      .test_enable(scan_en),
      .gated_clk(op_clk)
    );

    logic [OP_BITS-1:0] stored;

    always_ff @(posedge op_clk) begin
      stored <= op_data;
    end

    assign op_entry[index] = stored;
  end

  assign op_head = op_entry[op_read_pointer];
  assign op_pop = state == STATE_IDLE && op_count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_read_pointer <= '0;
      op_write_pointer <= '0;
      op_count <= '0;
      op_credit <= 1'b0;
    end else begin
      op_read_pointer <= op_read_pointer + OP_POINTER_BITS'(op_pop);
      op_write_pointer <= op_write_pointer + OP_POINTER_BITS'(op_valid);
      op_count <= op_count + (OP_POINTER_BITS+1)'(op_valid) - (OP_POINTER_BITS+1)'(op_pop);
      op_credit <= op_pop;
    end
  end

  // bucket images, loaded from the sram in the cycle after each granted read
  for (genvar table_index = 0; table_index < 2; table_index++) begin : g_image
    logic image_clk;

    clock_gate u_image_gate (
      .clk(clk),
      .enable(image_load[table_index]),
      .test_enable(scan_en),
      .gated_clk(image_clk)
    );

    logic [3:0][WORD_BITS:0] word;
    logic [3:0]              version;

    always_ff @(posedge image_clk) begin
      word <= slot_word[4*table_index +: 4];
      version <= bucket_version[table_index];
    end

    assign image_word[table_index] = word;
    assign image_version[table_index] = version;

    logic [3:0] slot_free;

    for (genvar slot = 0; slot < 4; slot++) begin : g_slot_free
      assign slot_free[slot] = !word[slot][WORD_BITS];
    end

    // lowest free slot first
    assign image_free[table_index] = slot_free != 4'd0;
    assign image_free_slot[table_index] = slot_free[0] ? 2'd0 : slot_free[1] ? 2'd1 : slot_free[2] ? 2'd2 : 2'd3;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      image_load <= 2'b00;
    end else begin
      image_load <= engine_read & {2{engine_grant}};
    end
  end

  // victim of the next move, taken from the read data in the return cycle
  assign victim_read = slot_word[victim_slot];
  assign victim_slot = {subtable, victim_counter};

  clock_gate u_victim_gate (
    .clk(clk),
    .enable(state == STATE_WAIT),
    .test_enable(scan_en),
    .gated_clk(victim_clk)
  );

  always_ff @(posedge victim_clk) begin
    victim_word <= victim_read[WORD_BITS-1:0];
  end

  // own hash copy, of the operation key when taken and of the victim after a read
  assign hash_type_key = state == STATE_IDLE ? op_head[WORD_BITS-1 -: TYPE_KEY_BITS]
                                             : victim_word[WORD_BITS-1 -: TYPE_KEY_BITS];
  assign hash = h3_hash(hash_type_key[TYPE_KEY_BITS-1 -: TYPE_BITS], hash_type_key[KEY_BITS-1:0]);

  // search result
  assign found_in_table = search_slot_match != 8'd0;
  assign found_subtable = search_slot_match[7:4] != 4'd0;
  assign found_in_stash = search_stash_match != '0;

  always_comb begin
    found_table_slot = 2'd0;
    for (int slot = 0; slot < 4; slot++) begin
      if (search_slot_match[slot] || search_slot_match[4+slot]) begin
        found_table_slot = 2'(slot);
      end
    end
  end

  always_comb begin
    found_stash_index = '0;
    for (int entry = 0; entry < STASH_DEPTH; entry++) begin
      if (search_stash_match[entry]) begin
        found_stash_index = INDEX_BITS'(entry);
      end
    end
  end

  // stash entry choices
  for (genvar entry = 0; entry < STASH_DEPTH; entry++) begin : g_park_match
    assign park_match[entry] = stash_parked[entry]
                               && (subtable ? stash_buckets[entry][BUCKET_BITS +: BUCKET_BITS]
                                            : stash_buckets[entry][BUCKET_BITS-1:0]) == image_bucket[subtable];
  end

  always_comb begin
    stash_free_any = 1'b0;
    stash_free_index = '0;
    park_match_any = 1'b0;
    park_match_index = '0;
    for (int entry = STASH_DEPTH - 1; entry >= 0; entry--) begin
      if (!stash_valid[entry]) begin
        stash_free_any = 1'b1;
        stash_free_index = INDEX_BITS'(entry);
      end
      if (park_match[entry]) begin
        park_match_any = 1'b1;
        park_match_index = INDEX_BITS'(entry);
      end
    end
  end

  assign retry_buckets = stash_buckets[retry_index];

  always_comb begin
    int candidate;
    retry_any = 1'b0;
    retry_index = '0;
    for (int offset = STASH_DEPTH - 1; offset >= 0; offset--) begin
      candidate = int'(retry_pointer) + offset;
      if (candidate >= STASH_DEPTH) begin
        candidate = candidate - STASH_DEPTH;
      end
      if (stash_parked[candidate]) begin
        retry_any = 1'b1;
        retry_index = INDEX_BITS'(candidate);
      end
    end
  end

  // plan of the next bucket write
  assign plan_load = state == STATE_EVAL || state == STATE_PARK_CHECK;

  always_comb begin
    plan_kind = kind;
    plan_subtable = subtable;
    if (state == STATE_PARK_CHECK) begin
      plan_kind = KIND_PLACE;
    end else begin
      case (phase)
        PHASE_SEARCH: begin
          if (op_code == OP_CREATE) begin
            if (image_free != 2'b00) begin
              plan_kind = KIND_PLACE;
            end else begin
              plan_kind = KIND_FIRST;
            end
            plan_subtable = !image_free[0] && image_free[1];
          end else if (op_code == OP_DELETE) begin
            plan_kind = KIND_DELETE;
            plan_subtable = found_subtable;
          end else begin
            plan_kind = KIND_MODIFY;
            plan_subtable = found_subtable;
          end
        end
        PHASE_RETRY: begin
          if (image_free != 2'b00) begin
            plan_kind = KIND_PLACE;
          end else begin
            plan_kind = KIND_FIRST;
          end
          plan_subtable = !image_free[0] && image_free[1];
        end
        PHASE_WALK: begin
          if (image_free[subtable]) begin
            plan_kind = KIND_PLACE;
          end else begin
            plan_kind = KIND_MOVE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_comb begin
    case (plan_kind)
      KIND_PLACE: plan_slot = image_free_slot[plan_subtable];
      KIND_FIRST: plan_slot = victim_counter;
      KIND_MOVE: plan_slot = victim_counter;
      default: plan_slot = phase == PHASE_SEARCH ? found_table_slot : found_slot;
    endcase
  end

  assign plan_source = source_stash ? {stash_type_key[source_index], stash_session_qos[source_index]} : op_word;

  // version guard
  // The images are never patched after a write. A parked entry placed after a delete therefore
  // always fails this check and reads the freed bucket again.
  for (genvar table_index = 0; table_index < 2; table_index++) begin : g_guard
    assign guard_mismatch[table_index] = last_write_valid[table_index]
                                         && last_write_bucket[table_index] == image_bucket[table_index]
                                         && last_write_version[table_index] != image_version[table_index];
  end

  assign plan_guard = guard_mismatch[plan_subtable];

  // A retry after a delete walks a shorter way, since a near-full shard would spend most of a
  // create's walk on it and hold up the operations queued behind.
  assign walk_limit = in_retry ? MOVE_BITS'(RETRY_MOVE_LIMIT) : MOVE_BITS'(MOVE_LIMIT);

  always_comb begin
    if (plan_kind == KIND_FIRST) begin
      plan_park = walk_limit == MOVE_BITS'(1);
    end else if (plan_kind == KIND_MOVE) begin
      plan_park = moves + MOVE_BITS'(1) == walk_limit;
    end else begin
      plan_park = 1'b0;
    end
  end

  // the clear writes the reset value of the planned word into every slot
  clock_gate u_write_gate (
    .clk(clk),
    .enable(plan_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      write_mask <= 4'hf;
      write_word <= '0;
    end else begin
      write_mask <= 4'b0001 << plan_slot;
      write_word <= plan_kind == KIND_DELETE ? '0 : {1'b1, plan_source};
    end
  end

  always_ff @(posedge clk) begin
    if (plan_load) begin
      write_guard <= plan_guard;
      write_park <= plan_park;
      write_walk <= (plan_kind == KIND_FIRST || plan_kind == KIND_MOVE) && !plan_park;
    end
  end

  // bucket write
  assign clearing = state == STATE_CLEAR;
  assign move_kind = kind == KIND_FIRST || kind == KIND_MOVE;
  assign write_request = state == STATE_WRITE && !write_guard;
  assign write_done = write_request && engine_grant;

  for (genvar table_index = 0; table_index < 2; table_index++) begin : g_wdata
    logic [3:0] next_version;

    assign next_version = clearing ? 4'd0 : image_version[table_index] + 4'd1;

    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      logic [WORD_BITS:0] word;

      assign word = write_mask[slot] ? write_word : image_word[table_index][slot];
      assign sram_wdata[4*table_index + slot] = {29'd0, word[WORD_BITS], next_version, word[WORD_BITS-1:0]};
    end
  end

  // sram requests
  always_comb begin
    engine_read = 2'b00;
    engine_write = 2'b00;
    case (state)
      STATE_CLEAR: engine_write = 2'b11;
      STATE_READ: engine_read = read_mask;
      STATE_WRITE: begin
        engine_write[subtable] = write_request;
        engine_read[!subtable] = write_request && write_walk;
      end
      default: begin
      end
    endcase
  end

  for (genvar table_index = 0; table_index < 2; table_index++) begin : g_address
    always_comb begin
      if (clearing) begin
        engine_address[table_index] = clear_address;
      end else if (state == STATE_WRITE && subtable != 1'(table_index)) begin
        engine_address[table_index] = victim_bucket[table_index];
      end else begin
        engine_address[table_index] = image_bucket[table_index];
      end
    end
  end

  assign engine_type_key = op_word[WORD_BITS-1 -: TYPE_KEY_BITS];

  // stash writes
  assign eval_stash_modify = state == STATE_EVAL && phase == PHASE_SEARCH && op_code == OP_MODIFY
                             && !found_in_table && found_in_stash;
  assign eval_stash_delete = state == STATE_EVAL && phase == PHASE_SEARCH && op_code == OP_DELETE
                             && !found_in_table && found_in_stash;

  assign stash_write_state = eval_stash_delete || (write_done && (move_kind || (kind == KIND_PLACE && source_stash)));
  assign stash_write_entry = write_done && move_kind;
  assign stash_write_payload = eval_stash_modify || (write_done && move_kind);
  assign stash_write_valid = !eval_stash_delete && move_kind;
  assign stash_write_parked = !eval_stash_delete && move_kind && write_park;
  assign stash_write_type_key = victim_word[WORD_BITS-1 -: TYPE_KEY_BITS];
  assign stash_write_buckets = victim_bucket;
  assign stash_write_session_qos = state == STATE_EVAL ? op_word[PAYLOAD_BITS-1:0] : victim_word[PAYLOAD_BITS-1:0];

  always_comb begin
    if (state == STATE_EVAL) begin
      stash_write_index = found_stash_index;
    end else if (move_kind) begin
      stash_write_index = walk_index;
    end else begin
      stash_write_index = source_index;
    end
  end

  // operation end
  always_comb begin
    finish = 1'b0;
    finish_code = OUTCOME_DONE;
    case (state)
      STATE_EVAL: begin
        if (phase == PHASE_SEARCH) begin
          case (op_code)
            OP_CREATE: begin
              if (found_in_table || found_in_stash) begin
                finish = 1'b1;
                finish_code = OUTCOME_DUPLICATE;
              end else if (image_free == 2'b00 && !stash_free_any) begin
                finish = 1'b1;
                finish_code = OUTCOME_TABLE_FULL;
              end
            end
            OP_MODIFY, OP_DELETE: begin
              if (!found_in_table) begin
                finish = 1'b1;
                finish_code = found_in_stash ? OUTCOME_DONE : OUTCOME_NOT_FOUND;
              end
            end
            default: begin
              finish = 1'b1;
              finish_code = OUTCOME_NOT_FOUND;
            end
          endcase
        end
      end
      STATE_WRITE: begin
        if (write_done) begin
          case (kind)
            KIND_PLACE: finish = !place_then_retry;
            KIND_MODIFY: finish = 1'b1;
            KIND_DELETE: finish = 1'b0;
            default: begin
              finish = write_park;
              finish_code = in_retry ? OUTCOME_DONE : OUTCOME_PARKED;
            end
          endcase
        end
      end
      STATE_RETRY_PICK: finish = !retry_any;
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_op_valid <= 1'b0;
      ret_op_code <= OUTCOME_DONE;
    end else begin
      ret_op_valid <= finish;
      ret_op_code <= finish_code;
    end
  end

  // last write to each subtable, for the version guard
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_write_valid <= 2'b00;
    end else if (write_done) begin
      last_write_valid[subtable] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (write_done) begin
      last_write_bucket[subtable] <= image_bucket[subtable];
      last_write_version[subtable] <= image_version[subtable] + 4'd1;
    end
  end

  // state machine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_CLEAR;
      clear_address <= '0;
      clear_done <= 1'b0;
      victim_counter <= 2'd0;
      retry_pointer <= '0;
    end else begin
      if (finish) begin
        state <= STATE_IDLE;
      end
      case (state)
        STATE_CLEAR: begin
          if (engine_grant) begin
            clear_address <= clear_address + BUCKET_BITS'(1);
            if (clear_address == '1) begin
              clear_done <= 1'b1;
              state <= STATE_IDLE;
            end
          end
        end
        STATE_IDLE: begin
          if (op_pop) begin
            state <= STATE_READ;
          end
        end
        STATE_READ: begin
          if (engine_grant) begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          state <= STATE_EVAL;
        end
        STATE_EVAL: begin
          if (!finish) begin
            state <= STATE_WRITE;
          end
        end
        STATE_WRITE: begin
          if (write_guard) begin
            state <= STATE_READ;
          end else if (write_done) begin
            if (kind == KIND_PLACE && place_then_retry) begin
              state <= STATE_RETRY_PICK;
            end else if (kind == KIND_DELETE) begin
              state <= STATE_PARK_CHECK;
            end else if (write_walk) begin
              state <= STATE_WAIT;
            end
            if (move_kind) begin
              victim_counter <= victim_counter + 2'd1;
            end
          end
        end
        STATE_PARK_CHECK: begin
          if (park_found) begin
            state <= STATE_WRITE;
          end else begin
            state <= STATE_RETRY_PICK;
          end
        end
        STATE_RETRY_PICK: begin
          if (retry_any) begin
            state <= STATE_READ;
            retry_pointer <= retry_index == INDEX_BITS'(STASH_DEPTH - 1) ? '0 : retry_index + INDEX_BITS'(1);
          end
        end
      endcase
    end
  end

  // operation registers
  always_ff @(posedge clk) begin
    case (state)
      STATE_IDLE: begin
        op_code <= op_head[OP_BITS-1 -: 2];
        op_word <= op_head[WORD_BITS-1:0];
        image_bucket[0] <= hash[3 +: BUCKET_BITS];
        image_bucket[1] <= hash[3 + BUCKET_BITS +: BUCKET_BITS];
        read_mask <= 2'b11;
        phase <= PHASE_SEARCH;
        subtable <= 1'b0;
        source_stash <= 1'b0;
        in_retry <= 1'b0;
        place_then_retry <= 1'b0;
      end
      STATE_EVAL: begin
        victim_bucket[0] <= hash[3 +: BUCKET_BITS];
        victim_bucket[1] <= hash[3 + BUCKET_BITS +: BUCKET_BITS];
        kind <= plan_kind;
        subtable <= plan_subtable;
        if (phase == PHASE_SEARCH) begin
          walk_index <= stash_free_index;
          found_slot <= found_table_slot;
        end
        if (phase == PHASE_SEARCH || phase == PHASE_RETRY) begin
          moves <= '0;
        end
      end
      STATE_WRITE: begin
        if (write_guard) begin
          read_mask <= subtable ? 2'b10 : 2'b01;
          phase <= PHASE_REREAD;
        end else if (write_done && kind == KIND_DELETE) begin
          source_stash <= 1'b1;
          source_index <= park_match_index;
          park_found <= park_match_any;
        end else if (write_done && move_kind) begin
          moves <= moves + MOVE_BITS'(1);
          subtable <= !subtable;
          image_bucket[!subtable] <= victim_bucket[!subtable];
          phase <= PHASE_WALK;
          source_stash <= 1'b1;
          source_index <= walk_index;
        end
      end
      STATE_PARK_CHECK: begin
        if (park_found) begin
          kind <= KIND_PLACE;
          place_then_retry <= 1'b1;
        end
      end
      STATE_RETRY_PICK: begin
        source_stash <= 1'b1;
        source_index <= retry_index;
        walk_index <= retry_index;
        image_bucket[0] <= retry_buckets[BUCKET_BITS-1:0];
        image_bucket[1] <= retry_buckets[BUCKET_BITS +: BUCKET_BITS];
        read_mask <= 2'b11;
        phase <= PHASE_RETRY;
        subtable <= 1'b0;
        in_retry <= 1'b1;
        place_then_retry <= 1'b0;
      end
      default: begin
      end
    endcase
  end

endmodule
