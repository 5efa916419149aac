module upp_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_addr,
  input  logic        access_wdata,
  output logic [31:0] read_data,
  output logic        settled,
  input  logic        table_ready,
  input  logic        link_up,
  input  logic        resync_active,
  input  logic [1:0]  hdr_valid,
  input  logic [1:0]  hdr_ready,
  input  logic [1:0]  result_taken,
  input  logic [1:0]  result_hit,
  input  logic [1:0]  result_stash,
  input  logic        event_accepted,
  input  logic        event_dropped,
  input  logic        event_ignored,
  input  logic        event_invalid,
  input  logic [7:0]  op_valid,
  input  logic [23:0] op_code
);

  import upp_pkg::*;

  localparam int OUTCOMES = 5;
  localparam int WIDE = 3;
  localparam int NARROW = 10;

  logic [1:0]  hit_add;
  logic [1:0]  miss_add;
  logic [1:0]  stash_add;
  logic [3:0]  outcome_sum [OUTCOMES];
  logic [OUTCOMES-1:0][3:0] outcome_add;
  logic        accepted_add;
  logic        dropped_add;
  logic        ignored_add;
  logic        invalid_add;
  logic        stall_add;
  logic [3:0]  wide_add [WIDE];
  logic [3:0]  narrow_add [NARROW];
  logic [WIDE-1:0][63:0] wide_count;
  logic [WIDE-1:0][2:0] wide_carry;
  logic [NARROW-1:0][31:0] narrow_count;
  logic [NARROW-1:0] narrow_carry;
  logic [63:0] wide_now [WIDE];
  logic [2:0]  wide_carry_now [WIDE];
  logic [31:0] narrow_now [NARROW];
  logic [16:0] wide_sum0 [WIDE];
  logic [16:0] wide_sum1 [WIDE];
  logic [16:0] wide_sum2 [WIDE];
  logic [15:0] wide_sum3 [WIDE];
  logic [16:0] narrow_sum0 [NARROW];
  logic [15:0] narrow_sum1 [NARROW];
  logic [63:0] hit_count;
  logic [63:0] miss_count;
  logic [63:0] stash_count;
  logic [31:0] hit_high;
  logic [31:0] miss_high;
  logic [31:0] stash_high;
  logic        hit_high_clk;
  logic        miss_high_clk;
  logic        stash_high_clk;
  logic        read;
  logic        count_reset_n;
  logic        clear;
  logic [1:0]  taken_hit;
  logic [1:0]  taken_miss;
  logic [1:0]  taken_stash;

  // outcomes of up to eight shards a cycle
  always_comb begin
    for (int o = 0; o < OUTCOMES; o++) begin
      outcome_sum[o] = '0;
      for (int k = 0; k < SHARDS; k++) begin
        outcome_sum[o] = outcome_sum[o] + 4'(op_valid[k] && op_code[3*k +: 3] == 3'(o));
      end
    end
  end

  // increments of this cycle, registered before the adders
  assign taken_hit = result_taken & result_hit;
  assign taken_miss = result_taken & ~result_hit;
  assign taken_stash = taken_hit & result_stash;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_add <= '0;
      miss_add <= '0;
      stash_add <= '0;
      accepted_add <= 1'b0;
      dropped_add <= 1'b0;
      ignored_add <= 1'b0;
      invalid_add <= 1'b0;
      stall_add <= 1'b0;
      for (int o = 0; o < OUTCOMES; o++) begin
        outcome_add[o] <= '0;
      end
    end else begin
      hit_add <= 2'(taken_hit[0]) + 2'(taken_hit[1]);
      miss_add <= 2'(taken_miss[0]) + 2'(taken_miss[1]);
      stash_add <= 2'(taken_stash[0]) + 2'(taken_stash[1]);
      accepted_add <= event_accepted;
      dropped_add <= event_dropped;
      ignored_add <= event_ignored;
      invalid_add <= event_invalid;
      stall_add <= |(hdr_valid & ~hdr_ready);
      for (int o = 0; o < OUTCOMES; o++) begin
        outcome_add[o] <= outcome_sum[o];
      end
    end
  end

  // a clear meets the counts of its cycle and wins
  assign read = access_valid & !access_write;
  assign clear = access_valid & access_write & (access_addr == 8'h03) & access_wdata;

  // the counters and holding registers take the reset one cycle late, which changes nothing seen
  // because their increments are registered too; it keeps them off the synchronizer's own net
  always_ff @(posedge clk) begin
    count_reset_n <= rst_n;
  end

  // each counter counts in 16-bit segments with the carry between them registered
  assign wide_add[0] = 4'(hit_add);
  assign wide_add[1] = 4'(miss_add);
  assign wide_add[2] = 4'(stash_add);
  assign narrow_add[0] = 4'(accepted_add);
  assign narrow_add[1] = 4'(ignored_add);
  assign narrow_add[2] = 4'(dropped_add);
  assign narrow_add[3] = outcome_add[OUTCOME_DONE];
  assign narrow_add[4] = outcome_add[OUTCOME_DUPLICATE];
  assign narrow_add[5] = outcome_add[OUTCOME_NOT_FOUND];
  assign narrow_add[6] = outcome_add[OUTCOME_TABLE_FULL];
  assign narrow_add[7] = outcome_add[OUTCOME_PARKED];
  assign narrow_add[8] = 4'(invalid_add);
  assign narrow_add[9] = 4'(stall_add);

  // Each count adds in 16-bit steps, a carry reaching the next step a cycle later. The registers are
  // packed arrays, so that synthesis keeps their names; the sums read whole elements through
  // unpacked copies and write whole elements, since Icarus refuses a select after a loop index into
  // a packed array.
  always_comb begin
    for (int c = 0; c < WIDE; c++) begin
      wide_now[c] = wide_count[c];
      wide_carry_now[c] = wide_carry[c];
      wide_sum0[c] = {1'b0, wide_now[c][15:0]} + 17'(wide_add[c]);
      wide_sum1[c] = {1'b0, wide_now[c][31:16]} + 17'(wide_carry_now[c][0]);
      wide_sum2[c] = {1'b0, wide_now[c][47:32]} + 17'(wide_carry_now[c][1]);
      wide_sum3[c] = wide_now[c][63:48] + 16'(wide_carry_now[c][2]);
    end
    for (int c = 0; c < NARROW; c++) begin
      narrow_now[c] = narrow_count[c];
      narrow_sum0[c] = {1'b0, narrow_now[c][15:0]} + 17'(narrow_add[c]);
      narrow_sum1[c] = narrow_now[c][31:16] + 16'(narrow_carry[c]);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < WIDE; c++) begin
      if (!count_reset_n || clear) begin
        wide_count[c] <= '0;
        wide_carry[c] <= '0;
      end else begin
        wide_count[c] <= {wide_sum3[c], wide_sum2[c][15:0], wide_sum1[c][15:0], wide_sum0[c][15:0]};
        wide_carry[c] <= {wide_sum2[c][16], wide_sum1[c][16], wide_sum0[c][16]};
      end
    end
    for (int c = 0; c < NARROW; c++) begin
      if (!count_reset_n || clear) begin
        narrow_count[c] <= '0;
        narrow_carry[c] <= 1'b0;
      end else begin
        narrow_count[c] <= {narrow_sum1[c], narrow_sum0[c][15:0]};
        narrow_carry[c] <= narrow_sum0[c][16];
      end
    end
  end

  // a read waits while a carry is on its way, so that both words of a count agree
  always_comb begin
    settled = 1'b1;
    for (int c = 0; c < WIDE; c++) begin
      settled = settled & !(|wide_carry[c]);
    end
    for (int c = 0; c < NARROW; c++) begin
      settled = settled & !narrow_carry[c];
    end
  end

  assign hit_count = wide_count[0];
  assign miss_count = wide_count[1];
  assign stash_count = wide_count[2];

  // high words held at the read of the low word
  clock_gate u_hit_gate (
    .clk(clk),
    .enable(!count_reset_n | (read & (access_addr == 8'h04))),
    .test_enable(scan_en),
    .gated_clk(hit_high_clk)
  );

  clock_gate u_miss_gate (
    .clk(clk),
    .enable(!count_reset_n | (read & (access_addr == 8'h06))),
    .test_enable(scan_en),
    .gated_clk(miss_high_clk)
  );

  clock_gate u_stash_gate (
    .clk(clk),
    .enable(!count_reset_n | (read & (access_addr == 8'h08))),
    .test_enable(scan_en),
    .gated_clk(stash_high_clk)
  );

  always_ff @(posedge hit_high_clk) begin
    hit_high <= count_reset_n ? hit_count[63:32] : '0;
  end

  always_ff @(posedge miss_high_clk) begin
    miss_high <= count_reset_n ? miss_count[63:32] : '0;
  end

  always_ff @(posedge stash_high_clk) begin
    stash_high <= count_reset_n ? stash_count[63:32] : '0;
  end

  // read
  always_comb begin
    case (access_addr)
      8'h02: read_data = {29'd0, resync_active, link_up, table_ready};
      8'h04: read_data = hit_count[31:0];
      8'h05: read_data = hit_high;
      8'h06: read_data = miss_count[31:0];
      8'h07: read_data = miss_high;
      8'h08: read_data = stash_count[31:0];
      8'h09: read_data = stash_high;
      8'h10: read_data = narrow_count[0];
      8'h11: read_data = narrow_count[1];
      8'h12: read_data = narrow_count[2];
      8'h13: read_data = narrow_count[3];
      8'h14: read_data = narrow_count[4];
      8'h15: read_data = narrow_count[5];
      8'h16: read_data = narrow_count[6];
      8'h17: read_data = narrow_count[7];
      8'h18: read_data = narrow_count[8];
      8'h19: read_data = narrow_count[9];
      default: read_data = '0;
    endcase
  end

endmodule
