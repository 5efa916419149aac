`timescale 1ns / 1ps

module reset_xcheck_tb;

  logic         core_clk = 1'b0;
  logic         ref_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ref_rst_n = 1'b0;
  logic         hdr0_valid = 1'b0;
  logic         hdr0_ready;
  logic [79:0]  hdr0_data = '0;
  logic         hdr1_valid = 1'b0;
  logic         hdr1_ready;
  logic [79:0]  hdr1_data = '0;
  logic         res0_valid;
  logic         res0_ready = 1'b1;
  logic [47:0]  res0_data;
  logic         res1_valid;
  logic         res1_ready = 1'b1;
  logic [47:0]  res1_data;
  logic         evt_valid = 1'b0;
  logic [127:0] evt_data = '0;
  logic         evt_credit;
  logic         evt_link_up;
  logic         evt_resync = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_error;
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  // asynchronous clocks: core_clk 1.0 ns, ref_clk 10.0 ns with an odd phase
  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.37;
    forever #5 ref_clk = ~ref_clk;
  end

  upp_top dut (.*);

  // Control outputs of each domain must be 0 or 1 from the fourth edge after its first reset onwards.
  // Data outputs are checked only while their valid or acknowledge is high.
  int unsigned core_armed = 0;
  int unsigned ref_armed = 0;
  int unsigned errors = 0;
  int unsigned core_samples = 0;
  int unsigned ref_samples = 0;
  int unsigned results = 0;
  int unsigned credits = 0;
  int unsigned acknowledges = 0;
  string phase = "power-up";

  // activity, so that a pass is seen to have carried traffic
  always @(posedge core_clk) begin
    results <= results + (res0_valid === 1'b1) + (res1_valid === 1'b1);
    credits <= credits + (evt_credit === 1'b1);
  end

  always @(posedge reg_ack) begin
    acknowledges++;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n && core_armed < 5) begin
      core_armed <= core_armed + 1;
    end
  end

  always @(posedge ref_clk) begin
    if (!ref_rst_n && ref_armed < 5) begin
      ref_armed <= ref_armed + 1;
    end
  end

  task automatic report(input string name, input logic [63:0] value);
    errors++;
    if (errors <= 20) begin
      $display("X at %t (%s): %s = %h", $realtime, phase, name, value);
    end
  endtask

  always @(negedge core_clk) begin
    if (core_armed >= 4) begin
      core_samples++;
      if ($isunknown(hdr0_ready)) report("hdr0_ready", hdr0_ready);
      if ($isunknown(hdr1_ready)) report("hdr1_ready", hdr1_ready);
      if ($isunknown(res0_valid)) report("res0_valid", res0_valid);
      if ($isunknown(res1_valid)) report("res1_valid", res1_valid);
      if ($isunknown(evt_credit)) report("evt_credit", evt_credit);
      if ($isunknown(evt_link_up)) report("evt_link_up", evt_link_up);
      if ($isunknown(scan_out[15:0])) report("scan_out[15:0]", scan_out[15:0]);
      if (res0_valid === 1'b1 && $isunknown(res0_data)) report("res0_data", res0_data);
      if (res1_valid === 1'b1 && $isunknown(res1_data)) report("res1_data", res1_data);
    end
  end

  always @(negedge ref_clk) begin
    if (ref_armed >= 4) begin
      ref_samples++;
      if ($isunknown(reg_ack)) report("reg_ack", reg_ack);
      if ($isunknown(reg_error)) report("reg_error", reg_error);
      if ($isunknown(scan_out[16])) report("scan_out[16]", scan_out[16]);
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) report("reg_rdata", reg_rdata);
    end
  end

  // stimulus
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_link(input int limit);
    int cycles = 0;
    while (!(evt_link_up === 1'b1 && hdr0_ready === 1'b1 && hdr1_ready === 1'b1) && cycles < limit) begin
      @(posedge core_clk);
      cycles++;
    end
    if (cycles >= limit) begin
      errors++;
      $display("FAIL at %t (%s): link and header ready not up after %0d cycles", $time, phase, limit);
    end
  endtask

  task automatic send_traffic(input int count, input logic [63:0] base);
    for (int index = 0; index < count; index++) begin
      @(negedge core_clk);
      hdr0_valid = 1'b1;
      hdr0_data = {2'b00, 2'd0, base + 64'(index), 12'(index)};
      hdr1_valid = 1'b1;
      hdr1_data = {2'b00, 2'd1, base + 64'(index) + 64'h100, 12'(index + 1)};
      evt_valid = (index == 2);
      evt_data = {2'd0, 22'(index + 7), 6'd3, 2'd1, 32'(base), base + 64'h2000};
    end
    @(negedge core_clk);
    hdr0_valid = 1'b0;
    hdr1_valid = 1'b0;
    evt_valid = 1'b0;
  endtask

  task automatic register_access(input logic write, input logic [7:0] addr, input logic [31:0] data);
    int cycles = 0;
    @(negedge ref_clk);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1 && cycles < 40) begin
      @(negedge ref_clk);
      cycles++;
    end
    reg_req = 1'b0;
    while (reg_ack === 1'b1 && cycles < 80) begin
      @(negedge ref_clk);
      cycles++;
    end
  endtask

  // Each reset lasts 8 ref_clk periods, the specification's minimum: both together from power-up,
  // then the core reset alone in mid-traffic, then the ref_clk reset alone during a register access.
  initial begin
    $timeformat(-9, 1, " ns", 0);
    #100;
    core_rst_n = 1'b1;
    #3.1;
    ref_rst_n = 1'b1;
    phase = "after both resets";
    wait_link(400);
    fork
      send_traffic(24, 64'h1000);
      register_access(1'b1, 8'h01, 32'h1234_5678);
    join
    register_access(1'b0, 8'h02, '0);
    core_cycles(40);

    fork
      send_traffic(40, 64'h3000);
      begin
        core_cycles(12);
        phase = "core reset";
        core_rst_n = 1'b0;
        #80;
        core_rst_n = 1'b1;
        phase = "after core reset";
      end
    join
    wait_link(400);
    send_traffic(16, 64'h5000);
    register_access(1'b0, 8'h04, '0);
    core_cycles(40);

    fork
      register_access(1'b0, 8'h06, '0);
      begin
        @(posedge ref_clk);
        @(posedge ref_clk);
        phase = "ref reset";
        ref_rst_n = 1'b0;
        #80;
        ref_rst_n = 1'b1;
        phase = "after ref reset";
      end
    join
    send_traffic(16, 64'h7000);
    register_access(1'b0, 8'h00, '0);
    register_access(1'b0, 8'h13, '0);
    core_cycles(40);

    if (core_samples == 0 || ref_samples == 0 || results == 0 || credits == 0 || acknowledges == 0) begin
      errors++;
      $display("FAIL: too little activity: %0d core_clk and %0d ref_clk samples, %0d results, %0d credits, %0d acknowledges",
               core_samples, ref_samples, results, credits, acknowledges);
    end
    if (errors == 0) begin
      $display("PASS reset_xcheck: no control output X or Z after three resets (%0d core_clk and %0d ref_clk samples; %0d results, %0d event credits, %0d register acknowledges)",
               core_samples, ref_samples, results, credits, acknowledges);
    end else begin
      $display("FAIL reset_xcheck: %0d unknown values after reset", errors);
    end
    $finish;
  end

endmodule
