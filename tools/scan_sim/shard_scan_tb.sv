module shard_scan_tb;

  logic       clk;
  logic       scan_en;
  logic [1:0] scan_in;
  logic [1:0] scan_out;

  // functional inputs held low, the reset asserted
  upp_shard u_shard (
    .core_clk(clk),
    .core_rst_n(1'b0),
    .lkp_valid(2'b0),
    .lkp_data(142'b0),
    .lkp_credit(),
    .op_valid(1'b0),
    .op_data(96'b0),
    .op_credit(),
    .ret_valid(),
    .ret_data(),
    .ret_op_valid(),
    .ret_op_code(),
    .clear_done(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_shift #(
    .CHAINS(2)
  ) u_shift (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
