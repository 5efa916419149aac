module upp_shard
  import upp_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            core_rst_n,
  input  logic [1:0]                      lkp_valid,
  input  logic [2*LOOKUP_LANE_BITS-1:0]   lkp_data,
  output logic [1:0]                      lkp_credit,
  input  logic                            op_valid,
  input  logic [OP_BITS-1:0]              op_data,
  output logic                            op_credit,
  output logic [1:0]                      ret_valid,
  output logic [2*RETURN_LANE_BITS-1:0]   ret_data,
  output logic                            ret_op_valid,
  output logic [2:0]                      ret_op_code,
  output logic                            clear_done,
  input  logic                            scan_en,
  // scan chains are stitched by the flow after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                      scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]                      scan_out
);

  localparam int TYPE_KEY_BITS = TYPE_BITS + KEY_BITS;
  localparam int PAYLOAD_BITS = SESSION_BITS + QOS_BITS;
  localparam int WORD_BITS = TYPE_KEY_BITS + PAYLOAD_BITS;

  logic rst_n;

  logic                        issue_valid;
  logic                        issue_pair;
  logic                        issue_repeat;
  logic [TYPE_KEY_BITS-1:0]    issue_type_key;
  logic [1:0][BUCKET_BITS-1:0] issue_bucket;
  logic [ROB_BITS:0]           issue_first;
  logic [ROB_BITS:0]           issue_second;

  logic                        engine_grant;
  logic [1:0]                  engine_read;
  logic [1:0]                  engine_write;
  logic [1:0][BUCKET_BITS-1:0] engine_address;
  logic [TYPE_KEY_BITS-1:0]    engine_type_key;
  logic [7:0]                  search_slot_match;
  logic [STASH_DEPTH-1:0]      search_stash_match;

  logic [1:0]                  sram_enable;
  logic [1:0]                  sram_write;
  logic [1:0][BUCKET_BITS-1:0] sram_address;
  logic [7:0][127:0]           sram_wdata;
  // bits 127 to 99 are never read, and the bucket version is read from the first slot only
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0][127:0]           sram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0][WORD_BITS:0]     slot_word;
  logic [1:0][3:0]             bucket_version;

  logic                                             stash_write_state;
  logic                                             stash_write_entry;
  logic                                             stash_write_payload;
  logic [$clog2(STASH_DEPTH)-1:0]                   stash_write_index;
  logic                                             stash_write_valid;
  logic                                             stash_write_parked;
  logic [TYPE_KEY_BITS-1:0]                         stash_write_type_key;
  logic [2*BUCKET_BITS-1:0]                         stash_write_buckets;
  logic [PAYLOAD_BITS-1:0]                          stash_write_session_qos;
  logic [STASH_DEPTH-1:0]                           stash_valid;
  logic [STASH_DEPTH-1:0]                           stash_parked;
  logic [STASH_DEPTH-1:0][TYPE_KEY_BITS-1:0]        stash_type_key;
  logic [STASH_DEPTH-1:0][2*BUCKET_BITS-1:0]        stash_buckets;
  logic [STASH_DEPTH-1:0][PAYLOAD_BITS-1:0]         stash_session_qos;

  // reset pipeline register
  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  assign scan_out = 2'b00;

  shard_ingress u_ingress (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .lkp_valid(lkp_valid),
    .lkp_data(lkp_data),
    .ready(clear_done),
    .lkp_credit(lkp_credit),
    .issue_valid(issue_valid),
    .issue_pair(issue_pair),
    .issue_repeat(issue_repeat),
    .issue_type_key(issue_type_key),
    .issue_bucket(issue_bucket),
    .issue_first(issue_first),
    .issue_second(issue_second)
  );

  shard_lookup u_lookup (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .issue_valid(issue_valid),
    .issue_pair(issue_pair),
    .issue_repeat(issue_repeat),
    .issue_type_key(issue_type_key),
    .issue_bucket(issue_bucket),
    .issue_first(issue_first),
    .issue_second(issue_second),
    .engine_read(engine_read),
    .engine_write(engine_write),
    .engine_address(engine_address),
    .engine_type_key(engine_type_key),
    .stash_changed(stash_write_state || stash_write_entry || stash_write_payload),
    .engine_grant(engine_grant),
    .search_slot_match(search_slot_match),
    .search_stash_match(search_stash_match),
    .stash_valid(stash_valid),
    .stash_type_key(stash_type_key),
    .stash_session_qos(stash_session_qos),
    .sram_enable(sram_enable),
    .sram_write(sram_write),
    .sram_address(sram_address),
    .slot_word(slot_word),
    .ret_valid(ret_valid),
    .ret_data(ret_data)
  );

  shard_engine u_engine (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .op_valid(op_valid),
    .op_data(op_data),
    .op_credit(op_credit),
    .ret_op_valid(ret_op_valid),
    .ret_op_code(ret_op_code),
    .clear_done(clear_done),
    .engine_grant(engine_grant),
    .engine_read(engine_read),
    .engine_write(engine_write),
    .engine_address(engine_address),
    .engine_type_key(engine_type_key),
    .sram_wdata(sram_wdata),
    .slot_word(slot_word),
    .bucket_version(bucket_version),
    .search_slot_match(search_slot_match),
    .search_stash_match(search_stash_match),
    .stash_valid(stash_valid),
    .stash_parked(stash_parked),
    .stash_type_key(stash_type_key),
    .stash_buckets(stash_buckets),
    .stash_session_qos(stash_session_qos),
    .stash_write_state(stash_write_state),
    .stash_write_entry(stash_write_entry),
    .stash_write_payload(stash_write_payload),
    .stash_write_index(stash_write_index),
    .stash_write_valid(stash_write_valid),
    .stash_write_parked(stash_write_parked),
    .stash_write_type_key(stash_write_type_key),
    .stash_write_buckets(stash_write_buckets),
    .stash_write_session_qos(stash_write_session_qos)
  );

  shard_stash u_stash (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_state(stash_write_state),
    .write_entry(stash_write_entry),
    .write_payload(stash_write_payload),
    .write_index(stash_write_index),
    .write_valid(stash_write_valid),
    .write_parked(stash_write_parked),
    .write_type_key(stash_write_type_key),
    .write_buckets(stash_write_buckets),
    .write_session_qos(stash_write_session_qos),
    .entry_valid(stash_valid),
    .entry_parked(stash_parked),
    .entry_type_key(stash_type_key),
    .entry_buckets(stash_buckets),
    .entry_session_qos(stash_session_qos)
  );

  // srams 0 to 3 hold subtable 0, srams 4 to 7 subtable 1
  for (genvar index = 0; index < 8; index++) begin : g_sram
    sram_256x128 u_sram (
      .clk(core_clk),
      .enable(sram_enable[index / 4]),
      .write(sram_write[index / 4]),
      .addr(sram_address[index / 4]),
      .wdata(sram_wdata[index]),
      .rdata(sram_rdata[index])
    );

    assign slot_word[index] = {sram_rdata[index][98], sram_rdata[index][WORD_BITS-1:0]};
  end

  assign bucket_version[0] = sram_rdata[0][97:94];
  assign bucket_version[1] = sram_rdata[4][97:94];

endmodule
