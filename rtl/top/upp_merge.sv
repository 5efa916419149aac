module upp_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   alloc_valid,
  input  logic [4:0]   alloc0_index,
  input  logic [4:0]   alloc1_index,
  input  logic [13:0]  alloc0_tag_type,
  input  logic [13:0]  alloc1_tag_type,
  input  logic [15:0]  ret_valid,
  input  logic [575:0] ret_data,
  input  logic [7:0]   ret_op_valid,
  input  logic [23:0]  ret_op_code,
  input  logic [15:0]  lkp_credit,
  input  logic [7:0]   op_credit,
  input  logic [7:0]   clear_done,
  output logic         res0_valid,
  input  logic         res0_ready,
  output logic [47:0]  res0_data,
  output logic         res1_valid,
  input  logic         res1_ready,
  output logic [47:0]  res1_data,
  output logic [1:0]   result_taken,
  output logic [1:0]   result_hit,
  output logic [1:0]   result_stash,
  output logic [15:0]  station_lkp_credit,
  output logic [7:0]   station_op_credit,
  output logic [7:0]   station_op_valid,
  output logic [23:0]  station_op_code,
  output logic [7:0]   station_clear_done
);

  import upp_pkg::*;

  localparam int RESULT_BITS = 30;
  localparam int TAG_TYPE_BITS = TYPE_BITS + TAG_BITS;

  logic [15:0]            lane_valid;
  logic [15:0]            lane_stream;
  logic [4:0]             lane_rob [16];
  logic [RESULT_BITS-1:0] shard_result [SHARDS];
  logic [7:0]             station_clk;
  logic [1:0]             res_ready;
  logic [1:0]             res_valid;
  logic [43:0]            out_data [2];
  logic [4:0]             alloc_index [2];
  logic [TAG_TYPE_BITS-1:0]            alloc_tag_type [2];

  assign res_ready = {res1_ready, res0_ready};
  assign alloc_index[0] = alloc0_index;
  assign alloc_index[1] = alloc1_index;
  assign alloc_tag_type[0] = alloc0_tag_type;
  assign alloc_tag_type[1] = alloc1_tag_type;

  // return stations, one per shard
  // both lanes of one shard carry one read's result, so one result field is kept per shard
  for (genvar k = 0; k < SHARDS; k++) begin : g_station
    logic [35:0]            lane0;
    logic [35:0]            lane1;
    logic [1:0]             stream;
    logic [4:0]             rob0;
    logic [4:0]             rob1;
    logic [RESULT_BITS-1:0] result;

    assign lane0 = ret_data[72*k +: 36];
    assign lane1 = ret_data[72*k+36 +: 36];

    clock_gate u_gate (
      .clk(clk),
      .enable(|ret_valid[2*k +: 2]),
      .test_enable(scan_en),
      .gated_clk(station_clk[k])
    );

    always_ff @(posedge station_clk[k]) begin
      stream <= {lane1[35], lane0[35]};
      rob0 <= lane0[34:30];
      rob1 <= lane1[34:30];
      result <= ret_valid[2*k] ? lane0[RESULT_BITS-1:0] : lane1[RESULT_BITS-1:0];
    end

    assign lane_stream[2*k +: 2] = stream;
    assign lane_rob[2*k] = rob0;
    assign lane_rob[2*k+1] = rob1;
    assign shard_result[k] = result;
  end

  always_ff @(posedge clk) begin
    station_op_code <= ret_op_code;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
      station_lkp_credit <= '0;
      station_op_credit <= '0;
      station_op_valid <= '0;
      station_clear_done <= '0;
    end else begin
      lane_valid <= ret_valid;
      station_lkp_credit <= lkp_credit;
      station_op_credit <= op_credit;
      station_op_valid <= ret_op_valid;
      station_clear_done <= clear_done;
    end
  end

  // one reorder buffer per stream
  for (genvar s = 0; s < 2; s++) begin : g_stream
    logic [TAG_TYPE_BITS-1:0] tag_type [ROB_DEPTH];
    logic [RESULT_BITS-1:0]   result [ROB_DEPTH];
    logic [ROB_DEPTH-1:0]     done;
    logic [ROB_DEPTH-1:0]     write_enable;
    logic [ROB_DEPTH-1:0]     alloc_enable;
    logic [ROB_DEPTH-1:0]     tag_clk;
    logic [ROB_DEPTH-1:0]     result_clk;
    logic [3:0]               lane_high [16];
    logic [7:0]               lane_low [16];
    logic [ROB_DEPTH-1:0]     head;
    logic                     head_done;
    logic                     load;
    logic                     loaded;
    logic [RESULT_BITS-1:0]   head_result;
    logic [TAG_TYPE_BITS-1:0] head_tag_type;
    logic [43:0]              out_register;

    // lane decode, split in two so that each entry needs one and-or per shard
    always_comb begin
      for (int l = 0; l < 16; l++) begin
        lane_high[l] = '0;
        lane_high[l][lane_rob[l][4:3]] = lane_valid[l] & (lane_stream[l] == 1'(s));
        lane_low[l] = '0;
        lane_low[l][lane_rob[l][2:0]] = 1'b1;
      end
    end

    // entries, each selecting among the eight shards' results
    for (genvar e = 0; e < ROB_DEPTH; e++) begin : g_entry
      logic [SHARDS-1:0]        pick;
      logic [RESULT_BITS-1:0]   write_data;
      logic [TAG_TYPE_BITS-1:0] tag_type_entry;
      logic [RESULT_BITS-1:0]   result_entry;

      always_comb begin
        write_data = '0;
        for (int k = 0; k < SHARDS; k++) begin
          pick[k] = (lane_high[2*k][e/8] & lane_low[2*k][e%8])
                    | (lane_high[2*k+1][e/8] & lane_low[2*k+1][e%8]);
          write_data = write_data | ({RESULT_BITS{pick[k]}} & shard_result[k]);
        end
      end

      assign write_enable[e] = |pick;
      assign alloc_enable[e] = alloc_valid[s] & (alloc_index[s] == 5'(e));

      clock_gate u_tag_gate (
        .clk(clk),
        .enable(alloc_enable[e]),
        .test_enable(scan_en),
        .gated_clk(tag_clk[e])
      );

      clock_gate u_result_gate (
        .clk(clk),
        .enable(write_enable[e]),
        .test_enable(scan_en),
        .gated_clk(result_clk[e])
      );

      always_ff @(posedge tag_clk[e]) begin
        tag_type_entry <= alloc_tag_type[s];
      end

      always_ff @(posedge result_clk[e]) begin
        result_entry <= write_data;
      end

      assign tag_type[e] = tag_type_entry;
      assign result[e] = result_entry;
    end

    // in-order output, read through a one-hot head
    always_comb begin
      head_result = '0;
      head_tag_type = '0;
      for (int e = 0; e < ROB_DEPTH; e++) begin
        head_result = head_result | ({RESULT_BITS{head[e]}} & result[e]);
        head_tag_type = head_tag_type | ({TAG_TYPE_BITS{head[e]}} & tag_type[e]);
      end
    end

    assign head_done = |(done & head);
    assign load = head_done & (!res_valid[s] | res_ready[s]);

    // the entry just read is marked free one cycle later, from the head before it. Its index
    // cannot be allocated and written again that soon, and it is no longer at the head.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        done <= '0;
        loaded <= 1'b0;
      end else begin
        done <= (done | write_enable) & ~({ROB_DEPTH{loaded}} & {head[0], head[ROB_DEPTH-1:1]});
        loaded <= load;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head <= ROB_DEPTH'(1);
      end else if (load) begin
        head <= {head[ROB_DEPTH-2:0], head[ROB_DEPTH-1]};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        res_valid[s] <= 1'b0;
      end else if (load) begin
        res_valid[s] <= 1'b1;
      end else if (res_ready[s]) begin
        res_valid[s] <= 1'b0;
      end
    end

    // res_ready reaches the load enable late in the cycle, so the output register takes it as a
    // data enable rather than through a clock gate, which is clocked ahead of its registers
    always_ff @(posedge clk) begin
      if (load) begin
        out_register <= {head_result, head_tag_type};
      end
    end

    assign out_data[s] = out_register;
    assign result_taken[s] = res_valid[s] & res_ready[s];
    assign result_hit[s] = out_data[s][43];
    assign result_stash[s] = out_data[s][14];
  end

  // gated by the reset, as the stream ready is
  assign res0_valid = res_valid[0] & rst_n;
  assign res1_valid = res_valid[1] & rst_n;
  // a miss returns zeros in the session, QoS and stash fields
  assign res0_data = {out_data[0][43], {29{out_data[0][43]}} & out_data[0][42:14], 4'b0000, out_data[0][13:0]};
  assign res1_data = {out_data[1][43], {29{out_data[1][43]}} & out_data[1][42:14], 4'b0000, out_data[1][13:0]};

endmodule
