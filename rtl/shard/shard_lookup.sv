module shard_lookup
  import upp_pkg::*;
(
  input  logic                                              clk,
  input  logic                                              rst_n,
  input  logic                                              scan_en,
  input  logic                                              issue_valid,
  input  logic                                              issue_pair,
  input  logic                                              issue_repeat,
  input  logic [TYPE_BITS+KEY_BITS-1:0]                     issue_type_key,
  input  logic [1:0][BUCKET_BITS-1:0]                       issue_bucket,
  input  logic [ROB_BITS:0]                                 issue_first,
  input  logic [ROB_BITS:0]                                 issue_second,
  input  logic [1:0]                                        engine_read,
  input  logic [1:0]                                        engine_write,
  input  logic [1:0][BUCKET_BITS-1:0]                       engine_address,
  input  logic [TYPE_BITS+KEY_BITS-1:0]                     engine_type_key,
  input  logic                                              stash_changed,
  output logic                                              engine_grant,
  output logic [7:0]                                        search_slot_match,
  output logic [STASH_DEPTH-1:0]                            search_stash_match,
  input  logic [STASH_DEPTH-1:0]                            stash_valid,
  input  logic [STASH_DEPTH-1:0][TYPE_BITS+KEY_BITS-1:0]    stash_type_key,
  input  logic [STASH_DEPTH-1:0][SESSION_BITS+QOS_BITS-1:0] stash_session_qos,
  output logic [1:0]                                        sram_enable,
  output logic [1:0]                                        sram_write,
  output logic [1:0][BUCKET_BITS-1:0]                       sram_address,
  input  logic [7:0][TYPE_BITS+KEY_BITS+SESSION_BITS+QOS_BITS:0] slot_word,
  output logic [1:0]                                        ret_valid,
  output logic [2*RETURN_LANE_BITS-1:0]                     ret_data
);

  localparam int PAYLOAD_BITS = SESSION_BITS + QOS_BITS;
  localparam int VALID_BIT = TYPE_BITS + KEY_BITS + PAYLOAD_BITS;

  // hit, session, qos and stash flag
  localparam int RESULT_BITS = 1 + PAYLOAD_BITS + 1;

  logic lookup_read;
  logic held_serve;
  logic held_valid;

  logic                          compare_read;
  logic                          compare_held;
  logic                          compare_pair;
  logic [ROB_BITS:0]             compare_first;
  logic [ROB_BITS:0]             compare_second;
  logic [TYPE_BITS+KEY_BITS-1:0] compare_type_key;
  logic [7:0]                    slot_match;
  logic [STASH_DEPTH-1:0]        stash_match;
  logic [PAYLOAD_BITS-1:0]       stash_payload;

  logic                        select_read;
  logic                        select_held;
  logic                        select_pair;
  logic [ROB_BITS:0]           select_first;
  logic [ROB_BITS:0]           select_second;
  logic [7:0][PAYLOAD_BITS-1:0] select_slot_payload;
  logic                        select_stash_hit;
  logic [PAYLOAD_BITS-1:0]     select_stash_payload;
  logic                        payload_clk;

  logic                    table_hit;
  logic [PAYLOAD_BITS-1:0] table_payload;
  logic [RESULT_BITS-1:0]  table_result;
  logic [RESULT_BITS-1:0]  held_result;
  logic [RESULT_BITS-1:0]  result;

  // sram arbiter
  // The held result always belongs to the key issued last, so an entry that repeats the key
  // of the entry before it is answered from the held result and leaves its cycle to the engine.
  assign held_serve = issue_valid && issue_repeat && held_valid;
  assign lookup_read = issue_valid && !held_serve;
  assign engine_grant = !lookup_read;

  for (genvar subtable = 0; subtable < 2; subtable++) begin : g_port
    assign sram_enable[subtable] = lookup_read || engine_read[subtable] || engine_write[subtable];
    assign sram_write[subtable] = !lookup_read && engine_write[subtable];
    assign sram_address[subtable] = lookup_read ? issue_bucket[subtable] : engine_address[subtable];
  end

  // held result, cleared by every table or stash write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (sram_write != 2'b00 || stash_changed) begin
      held_valid <= 1'b0;
    end else if (lookup_read) begin
      held_valid <= 1'b1;
    end
  end

  // compare stage, also used by the engine's search in cycles without a lookup read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_read <= 1'b0;
      compare_held <= 1'b0;
    end else begin
      compare_read <= lookup_read;
      compare_held <= held_serve;
    end
  end

  always_ff @(posedge clk) begin
    compare_pair <= issue_pair;
    compare_first <= issue_first;
    compare_second <= issue_second;
    compare_type_key <= lookup_read ? issue_type_key : engine_type_key;
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot_compare
    assign slot_match[slot] = slot_word[slot][VALID_BIT]
                              && slot_word[slot][PAYLOAD_BITS +: TYPE_BITS + KEY_BITS] == compare_type_key;
  end

  for (genvar entry = 0; entry < STASH_DEPTH; entry++) begin : g_stash_compare
    assign stash_match[entry] = stash_valid[entry] && stash_type_key[entry] == compare_type_key;
  end

  // the stash can change after this cycle, so its payload is taken now
  always_comb begin
    stash_payload = '0;
    for (int entry = 0; entry < STASH_DEPTH; entry++) begin
      stash_payload = stash_payload | (stash_match[entry] ? stash_session_qos[entry] : '0);
    end
  end

  // compare registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_read <= 1'b0;
      select_held <= 1'b0;
    end else begin
      select_read <= compare_read;
      select_held <= compare_held;
    end
  end

  always_ff @(posedge clk) begin
    select_pair <= compare_pair;
    select_first <= compare_first;
    select_second <= compare_second;
    search_slot_match <= slot_match;
    search_stash_match <= stash_match;
    select_stash_hit <= stash_match != '0;
    select_stash_payload <= stash_payload;
  end

  clock_gate u_payload_gate (
    .clk(clk),
    .enable(compare_read),
    .test_enable(scan_en),
    .gated_clk(payload_clk)
  );

  for (genvar slot = 0; slot < 8; slot++) begin : g_payload
    always_ff @(posedge payload_clk) begin
      select_slot_payload[slot] <= slot_word[slot][PAYLOAD_BITS-1:0];
    end
  end

  // result select
  always_comb begin
    table_payload = select_stash_payload;
    for (int slot = 0; slot < 8; slot++) begin
      table_payload = table_payload | (search_slot_match[slot] ? select_slot_payload[slot] : '0);
    end
  end

  assign table_hit = search_slot_match != 8'd0 || select_stash_hit;
  assign table_result = {table_hit, table_payload, select_stash_hit};
  assign result = select_held ? held_result : table_result;

  always_ff @(posedge clk) begin
    if (select_read) begin
      held_result <= table_result;
    end
  end

  // return lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 2'b00;
    end else begin
      ret_valid[0] <= select_read || select_held;
      ret_valid[1] <= (select_read || select_held) && select_pair;
    end
  end

  always_ff @(posedge clk) begin
    ret_data <= {select_second, result, select_first, result};
  end

endmodule
