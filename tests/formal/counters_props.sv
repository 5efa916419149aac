module counters_props (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        access_valid,
  input logic        access_write,
  input logic [7:0]  access_addr,
  input logic        access_wdata,
  input logic [31:0] read_data,
  input logic        settled,
  input logic [1:0]  result_taken,
  input logic [1:0]  result_hit,
  input logic [1:0]  result_stash,
  input logic        count_reset_n,
  input logic [1:0]  hit_add,
  input logic [1:0]  miss_add,
  input logic [1:0]  stash_add,
  input logic [63:0] hit_count,
  input logic [63:0] miss_count,
  input logic [63:0] stash_count,
  input logic [2:0]  hit_carry,
  input logic [2:0]  miss_carry,
  input logic [2:0]  stash_carry,
  input logic [31:0] hit_high,
  input logic [31:0] miss_high,
  input logic [31:0] stash_high
);

  localparam int WIDE = 3;
  localparam logic [7:0] CONTROL = 8'h03;
  localparam logic [7:0] LOW_ADDRESS [WIDE] = '{8'h04, 8'h06, 8'h08};

  logic        started = 1'b0;
  logic        reference_reset_n;
  logic        clear;
  logic        read;
  logic [1:0]  taken_hit;
  logic [1:0]  taken_miss;
  logic [1:0]  taken_stash;
  logic [1:0]  increment [WIDE];
  logic [1:0]  count_add [WIDE];
  logic [63:0] count [WIDE];
  logic [2:0]  carry [WIDE];
  logic [31:0] high [WIDE];
  logic [1:0]  reference_add [WIDE];
  logic [63:0] reference [WIDE];
  logic [63:0] segmented [WIDE];
  logic        pair_known [WIDE] = '{WIDE{1'b0}};
  logic        high_cleared [WIDE] = '{WIDE{1'b0}};
  logic [31:0] pair_low [WIDE];
  logic [63:0] pair_reference [WIDE];

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign count_add[0] = hit_add;
  assign count_add[1] = miss_add;
  assign count_add[2] = stash_add;
  assign count[0] = hit_count;
  assign count[1] = miss_count;
  assign count[2] = stash_count;
  assign carry[0] = hit_carry;
  assign carry[1] = miss_carry;
  assign carry[2] = stash_carry;
  assign high[0] = hit_high;
  assign high[1] = miss_high;
  assign high[2] = stash_high;

  // reference counts, one 64-bit adder each, with the same input register as the design
  assign taken_hit = result_taken & result_hit;
  assign taken_miss = result_taken & ~result_hit;
  assign taken_stash = taken_hit & result_stash;
  assign increment[0] = 2'(taken_hit[0]) + 2'(taken_hit[1]);
  assign increment[1] = 2'(taken_miss[0]) + 2'(taken_miss[1]);
  assign increment[2] = 2'(taken_stash[0]) + 2'(taken_stash[1]);
  assign clear = access_valid & access_write & (access_addr == CONTROL) & access_wdata;
  assign read = access_valid & !access_write;

  always_ff @(posedge clk) begin
    reference_reset_n <= rst_n;
    for (int c = 0; c < WIDE; c++) begin
      reference_add[c] <= rst_n ? increment[c] : 2'd0;
      if (!reference_reset_n || clear) begin
        reference[c] <= '0;
      end else begin
        reference[c] <= reference[c] + 64'(reference_add[c]);
      end
    end
  end

  // value of each counter with its pending carries
  always_comb begin
    for (int c = 0; c < WIDE; c++) begin
      segmented[c] = count[c] + (64'(carry[c][0]) << 16) + (64'(carry[c][1]) << 32) + (64'(carry[c][2]) << 48);
    end
  end

  // the design starts in any state, and the reference takes the count it holds
  always_comb begin
    if (!started) begin
      assume (reference_reset_n == count_reset_n);
      for (int c = 0; c < WIDE; c++) begin
        assume (reference_add[c] == count_add[c]);
        assume (reference[c] == segmented[c]);
      end
    end
  end

  // rules of the register port
  // upp_regport raises access_valid only with settled, and its request synchronizer is reset with the
  // counters, so no access comes in the cycle after a reset cycle. scan_en is low in functional mode.
  always_comb begin
    assume (!scan_en);
    if (access_valid) begin
      assume (settled);
      assume (reference_reset_n);
    end
  end

  // low word read and high word held
  always_ff @(posedge clk) begin
    for (int c = 0; c < WIDE; c++) begin
      if (!reference_reset_n) begin
        pair_known[c] <= 1'b0;
        high_cleared[c] <= 1'b1;
      end else if (read && access_addr == LOW_ADDRESS[c]) begin
        pair_known[c] <= 1'b1;
        high_cleared[c] <= 1'b0;
        pair_low[c] <= read_data;
        pair_reference[c] <= reference[c];
      end
    end
  end

  // port
  always_comb begin
    for (int c = 0; c < WIDE; c++) begin
      if (read && access_addr == LOW_ADDRESS[c]) begin
        assert (read_data == reference[c][31:0]);
      end
      if (read && access_addr == LOW_ADDRESS[c] + 8'd1 && pair_known[c]) begin
        assert ({read_data, pair_low[c]} == pair_reference[c]);
      end
      if (read && access_addr == LOW_ADDRESS[c] + 8'd1 && high_cleared[c]) begin
        assert (read_data == '0);
      end
    end
    if (read && access_addr == CONTROL) begin
      assert (read_data == '0);
    end
  end

  // state
  always_comb begin
    assert (count_reset_n == reference_reset_n);
    for (int c = 0; c < WIDE; c++) begin
      assert (count_add[c] == reference_add[c]);
      assert (segmented[c] == reference[c]);
      if (pair_known[c]) begin
        assert (high[c] == pair_reference[c][63:32]);
        assert (pair_low[c] == pair_reference[c][31:0]);
      end
      if (high_cleared[c]) begin
        assert (high[c] == '0);
      end
    end
  end

  // a carry into bit 32 between the two reads, a high word after reset, a clear that meets counts
  always_comb begin
    for (int c = 0; c < WIDE; c++) begin
      cover (read && access_addr == LOW_ADDRESS[c] + 8'd1 && pair_known[c] && pair_reference[c] == 64'h0_FFFF_FFF0 && reference[c][32]);
    end
    cover (read && access_addr == 8'h05 && high_cleared[0]);
    cover (clear && reference_add[0] != 2'd0 && reference[0] != '0);
  end

endmodule

bind upp_counters counters_props u_props (
  .clk(clk),
  .rst_n(rst_n),
  .scan_en(scan_en),
  .access_valid(access_valid),
  .access_write(access_write),
  .access_addr(access_addr),
  .access_wdata(access_wdata),
  .read_data(read_data),
  .settled(settled),
  .result_taken(result_taken),
  .result_hit(result_hit),
  .result_stash(result_stash),
  .count_reset_n(count_reset_n),
  .hit_add(hit_add),
  .miss_add(miss_add),
  .stash_add(stash_add),
  .hit_count(hit_count),
  .miss_count(miss_count),
  .stash_count(stash_count),
  .hit_carry(wide_carry[0]),
  .miss_carry(wide_carry[1]),
  .stash_carry(wide_carry[2]),
  .hit_high(hit_high),
  .miss_high(miss_high),
  .stash_high(stash_high)
);
