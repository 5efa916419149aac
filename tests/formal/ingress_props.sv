module ingress_props (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,
  input logic       ready,
  input logic [1:0] lkp_valid,
  input logic [1:0] lkp_credit,
  input logic [1:0] lane_valid,
  input logic [3:0] write_pointer,
  input logic [3:0] read_pointer,
  input logic [4:0] count,
  input logic       count_zero,
  input logic       count_one,
  input logic [1:0] write_count
);

  localparam logic [3:0] ENTRY = 4'd12;

  logic       started = 1'b0;
  logic       past_rst_n;
  logic       past_ready;
  logic [4:0] credit;
  logic       entry_differs = 1'b0;
  logic [3:0] offset;
  logic       live;

  // dispatch of the top
  always_ff @(posedge clk) begin
    started <= 1'b1;
    past_rst_n <= rst_n;
    past_ready <= ready;
    if (!rst_n) begin
      credit <= 5'd16;
    end else begin
      credit <= credit + 5'(lkp_credit) - 5'(lkp_valid[0]) - 5'(lkp_valid[1]);
    end
  end

  always_comb begin
    assume (!scan_en);
    if (!started) begin
      assume (!rst_n);
    end else begin
      if (past_ready && !ready) begin
        assume (!past_rst_n);
      end
      assume (5'(lkp_valid[0]) + 5'(lkp_valid[1]) <= credit);
    end
    if (!ready) begin
      assume (lkp_valid == 2'b00);
    end
  end

  // entry rewritten by mutant 91 while nothing is stored
  always_ff @(posedge clk) begin
    if (write_pointer == ENTRY && write_count == 2'd0) begin
      entry_differs <= 1'b1;
    end else if ((write_count != 2'd0 && write_pointer == ENTRY) || (write_count == 2'd2 && write_pointer + 4'd1 == ENTRY)) begin
      entry_differs <= 1'b0;
    end
  end

  assign offset = ENTRY - read_pointer;
  assign live = 5'(offset) < count;

  // queue and credit bookkeeping, asserted so that pdr converges in seconds
  always_comb begin
    if (started) begin
      assert (write_pointer == read_pointer + 4'(count));
      assert (count <= 5'd16);
      assert (count_zero == (count == 5'd0));
      assert (count_one == (count == 5'd1));
      assert (credit + count + 5'(lane_valid[0]) + 5'(lane_valid[1]) + 5'(lkp_credit) == 5'd16);
      if (!ready) begin
        assert (count == 5'd0 && lane_valid == 2'b00);
      end
    end
    if (entry_differs) begin
      assert (!live);
    end
  end

endmodule

bind shard_ingress ingress_props u_props (
  .clk(clk),
  .rst_n(rst_n),
  .scan_en(scan_en),
  .ready(ready),
  .lkp_valid(lkp_valid),
  .lkp_credit(lkp_credit),
  .lane_valid(lane_valid),
  .write_pointer(write_pointer),
  .read_pointer(read_pointer),
  .count(count),
  .count_zero(count_zero),
  .count_one(count_one),
  .write_count(write_count)
);
