module top_scan_tb;

  logic        clk;
  logic        scan_en;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  // Both clocks run from the shift clock, functional inputs are held low and the resets asserted.
  upp_top u_top (
    .core_clk(clk),
    .ref_clk(clk),
    .core_rst_n(1'b0),
    .ref_rst_n(1'b0),
    .hdr0_valid(1'b0),
    .hdr0_ready(),
    .hdr0_data(80'b0),
    .hdr1_valid(1'b0),
    .hdr1_ready(),
    .hdr1_data(80'b0),
    .res0_valid(),
    .res0_ready(1'b0),
    .res0_data(),
    .res1_valid(),
    .res1_ready(1'b0),
    .res1_data(),
    .evt_valid(1'b0),
    .evt_data(128'b0),
    .evt_credit(),
    .evt_link_up(),
    .evt_resync(1'b0),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(8'b0),
    .reg_wdata(32'b0),
    .reg_ack(),
    .reg_rdata(),
    .reg_error(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_shift #(
    .CHAINS(17)
  ) u_shift (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
