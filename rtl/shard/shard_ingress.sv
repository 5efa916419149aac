module shard_ingress
  import upp_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [1:0]                        lkp_valid,
  input  logic [2*LOOKUP_LANE_BITS-1:0]     lkp_data,
  input  logic                              ready,
  output logic [1:0]                        lkp_credit,
  output logic                              issue_valid,
  output logic                              issue_pair,
  output logic                              issue_repeat,
  output logic [TYPE_BITS+KEY_BITS-1:0]     issue_type_key,
  output logic [1:0][BUCKET_BITS-1:0]       issue_bucket,
  output logic [ROB_BITS:0]                 issue_first,
  output logic [ROB_BITS:0]                 issue_second
);

  localparam int POINTER_BITS = $clog2(SHARD_QUEUE_DEPTH);

  // repeat_key is set when the entry has the type and key of the entry that arrived before it
  typedef struct packed {
    logic                          repeat_key;
    logic                          stream;
    logic [ROB_BITS-1:0]           rob;
    logic [1:0][BUCKET_BITS-1:0]   bucket;
    logic [TYPE_BITS+KEY_BITS-1:0] type_key;
  } entry_t;

  logic                          last_valid;
  logic [TYPE_BITS+KEY_BITS-1:0] last_type_key;
  logic                          latest_valid;
  logic [TYPE_BITS+KEY_BITS-1:0] latest_type_key;
  logic [TYPE_BITS+KEY_BITS-1:0] arrival_type_key [2];
  logic [1:0]                    arrival_repeat;

  logic [1:0]                    lane_valid;
  logic [LOOKUP_LANE_BITS-1:0]   lane_data [2];
  logic [HASH_BITS-1:0]          lane_hash [2];
  entry_t [1:0]                  lane_entry;

  entry_t [SHARD_QUEUE_DEPTH-1:0] storage;
  logic [POINTER_BITS-1:0]        read_pointer;
  logic [POINTER_BITS-1:0]        write_pointer;
  logic [POINTER_BITS-1:0]        next_pointer;
  logic [POINTER_BITS:0]          count;
  logic [POINTER_BITS:0]          next_count;

  logic              count_zero;
  logic              count_one;
  logic [1:0]        incoming_count;
  entry_t            first_incoming;
  entry_t            storage_head;
  entry_t            head;
  logic              next_exists;
  logic              next_repeat;
  logic [ROB_BITS:0] next_lane;
  logic [1:0]        pop_count;
  logic [1:0]        from_storage;
  logic [1:0]        from_lanes;
  logic [1:0]        write_count;
  logic              write_lane0;
  entry_t [1:0]      bank_data;

  // compare each arrival with the one before it, ahead of the input register
  assign latest_valid = lane_valid != 2'b00 || last_valid;
  assign latest_type_key = lane_valid[1] ? lane_entry[1].type_key
                         : lane_valid[0] ? lane_entry[0].type_key
                         : last_type_key;

  for (genvar lane = 0; lane < 2; lane++) begin : g_arrival
    assign arrival_type_key[lane] = lkp_data[lane*LOOKUP_LANE_BITS + ROB_BITS +: TYPE_BITS + KEY_BITS];
  end

  assign arrival_repeat[0] = latest_valid && arrival_type_key[0] == latest_type_key;
  assign arrival_repeat[1] = lkp_valid[0] ? arrival_type_key[1] == arrival_type_key[0]
                                          : latest_valid && arrival_type_key[1] == latest_type_key;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= latest_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_valid != 2'b00) begin
      last_type_key <= latest_type_key;
    end
  end

  // input register
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic                        lane_clk;
    logic [LOOKUP_LANE_BITS-1:0] data;
    logic                        repeat_key;

    clock_gate u_lane_gate (
      .clk(clk),
      .enable(lkp_valid[lane]),
      .test_enable(scan_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      data <= lkp_data[lane*LOOKUP_LANE_BITS +: LOOKUP_LANE_BITS];
      repeat_key <= arrival_repeat[lane];
    end

    assign lane_data[lane] = data;

    // own hash of the lane
    assign lane_hash[lane] = h3_hash(lane_data[lane][LOOKUP_LANE_BITS-1 -: TYPE_BITS],
                                     lane_data[lane][ROB_BITS +: KEY_BITS]);

    assign lane_entry[lane] = {repeat_key,
                               1'(lane),
                               lane_data[lane][ROB_BITS-1:0],
                               lane_hash[lane][3 + BUCKET_BITS +: BUCKET_BITS],
                               lane_hash[lane][3 +: BUCKET_BITS],
                               lane_data[lane][ROB_BITS +: TYPE_BITS + KEY_BITS]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= lkp_valid;
    end
  end

  // head and next of the queue, incoming lanes behind the stored entries
  assign incoming_count = {1'b0, lane_valid[0]} + {1'b0, lane_valid[1]};
  assign first_incoming = lane_valid[0] ? lane_entry[0] : lane_entry[1];
  assign storage_head = storage[read_pointer];
  assign next_pointer = read_pointer + POINTER_BITS'(1);
  assign head = count_zero ? first_incoming : storage_head;

  always_comb begin
    if (count_zero) begin
      next_repeat = lane_entry[1].repeat_key;
      next_lane = {lane_entry[1].stream, lane_entry[1].rob};
    end else if (count_one) begin
      next_repeat = first_incoming.repeat_key;
      next_lane = {first_incoming.stream, first_incoming.rob};
    end else begin
      next_repeat = storage[next_pointer].repeat_key;
      next_lane = {storage[next_pointer].stream, storage[next_pointer].rob};
    end
  end

  assign next_exists = count_zero ? incoming_count == 2'd2 : !count_one || incoming_count != 2'd0;

  // issue, pairing the next entry when it repeats the head
  assign issue_valid = ready && (!count_zero || incoming_count != 2'd0);
  assign issue_pair = issue_valid && next_exists && next_repeat;
  assign issue_repeat = head.repeat_key;
  assign issue_type_key = head.type_key;
  assign issue_bucket = head.bucket;
  assign issue_first = {head.stream, head.rob};
  assign issue_second = next_lane;

  // entries taken from storage and from the lanes
  assign pop_count = !issue_valid ? 2'd0 : issue_pair ? 2'd2 : 2'd1;

  always_comb begin
    if (count_zero) begin
      from_storage = 2'd0;
    end else if (count_one && pop_count == 2'd2) begin
      from_storage = 2'd1;
    end else begin
      from_storage = pop_count;
    end
  end

  assign from_lanes = pop_count - from_storage;
  assign write_count = incoming_count - from_lanes;

  // even and odd entries each take one lane
  assign write_lane0 = lane_valid[0] && from_lanes == 2'd0;
  assign bank_data[0] = write_lane0 && !write_pointer[0] ? lane_entry[0] : lane_entry[1];
  assign bank_data[1] = write_lane0 && write_pointer[0] ? lane_entry[0] : lane_entry[1];

  // queue storage
  for (genvar index = 0; index < SHARD_QUEUE_DEPTH; index++) begin : g_storage
    logic   entry_clk;
    logic   entry_write;
    entry_t stored;

    assign entry_write = (write_count != 2'd0 && write_pointer == POINTER_BITS'(index))
                         || (write_count == 2'd2 && write_pointer + POINTER_BITS'(1) == POINTER_BITS'(index));

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_write),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= bank_data[index % 2];
    end

    assign storage[index] = stored;
  end

  // the empty and single flags are registered because they steer the sram address
  assign next_count = count - (POINTER_BITS+1)'(from_storage) + (POINTER_BITS+1)'(write_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      count_zero <= 1'b1;
      count_one <= 1'b0;
      lkp_credit <= 2'd0;
    end else begin
      read_pointer <= read_pointer + POINTER_BITS'(from_storage);
      write_pointer <= write_pointer + POINTER_BITS'(write_count);
      count <= next_count;
      count_zero <= next_count == '0;
      count_one <= next_count == (POINTER_BITS+1)'(1);
      lkp_credit <= pop_count;
    end
  end

endmodule
