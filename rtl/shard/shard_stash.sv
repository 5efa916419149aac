module shard_stash
  import upp_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,
  input  logic                                          write_state,
  input  logic                                          write_entry,
  input  logic                                          write_payload,
  input  logic [$clog2(STASH_DEPTH)-1:0]                write_index,
  input  logic                                          write_valid,
  input  logic                                          write_parked,
  input  logic [TYPE_BITS+KEY_BITS-1:0]                 write_type_key,
  input  logic [2*BUCKET_BITS-1:0]                      write_buckets,
  input  logic [SESSION_BITS+QOS_BITS-1:0]              write_session_qos,
  output logic [STASH_DEPTH-1:0]                        entry_valid,
  output logic [STASH_DEPTH-1:0]                        entry_parked,
  output logic [STASH_DEPTH-1:0][TYPE_BITS+KEY_BITS-1:0] entry_type_key,
  output logic [STASH_DEPTH-1:0][2*BUCKET_BITS-1:0]     entry_buckets,
  output logic [STASH_DEPTH-1:0][SESSION_BITS+QOS_BITS-1:0] entry_session_qos
);

  localparam int INDEX_BITS = $clog2(STASH_DEPTH);

  // an entry is free, in a walk (valid) or parked (valid and parked)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_parked <= '0;
    end else if (write_state) begin
      entry_valid[write_index] <= write_valid;
      entry_parked[write_index] <= write_parked;
    end
  end

  // entry contents
  for (genvar entry = 0; entry < STASH_DEPTH; entry++) begin : g_entry
    logic key_clk;
    logic payload_clk;

    clock_gate u_key_gate (
      .clk(clk),
      .enable(write_entry && write_index == INDEX_BITS'(entry)),
      .test_enable(scan_en),
      .gated_clk(key_clk)
    );

    clock_gate u_payload_gate (
      .clk(clk),
      .enable(write_payload && write_index == INDEX_BITS'(entry)),
      .test_enable(scan_en),
      .gated_clk(payload_clk)
    );

    logic [TYPE_BITS+KEY_BITS-1:0]    type_key;
    logic [2*BUCKET_BITS-1:0]         buckets;
    logic [SESSION_BITS+QOS_BITS-1:0] session_qos;

    always_ff @(posedge key_clk) begin
      type_key <= write_type_key;
      buckets <= write_buckets;
    end

    always_ff @(posedge payload_clk) begin
      session_qos <= write_session_qos;
    end

    assign entry_type_key[entry] = type_key;
    assign entry_buckets[entry] = buckets;
    assign entry_session_qos[entry] = session_qos;
  end

endmodule
