module scan_shift #(
  parameter int CHAINS = 2,
  parameter int PATTERN_BITS = 256
) (
  output logic              clk,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int lengths [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  int flops;
  int length;
  int longest;
  int total;
  int failures;
  logic expected;

  // pattern bit of a chain at a shift, from a hash so that every chain gets its own sequence
  function automatic logic pattern(input int chain, input int shift);
    logic [31:0] mix;
    mix = shift * 32'h9e37_79b1 ^ chain * 32'h85eb_ca77 ^ 32'h1234_5678;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2c1b_3c6d;
    mix = mix ^ (mix >> 12);
    return mix[7];
  endfunction

  initial begin
    clk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    failures = 0;

    // chain lengths from the stitch, flop count from the netlist
    longest = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length) || length < 1) begin
        $display("SCAN FAIL: no length for chain %0d", chain);
        $fatal(1);
      end
      lengths[chain] = length;
      checked[chain] = 0;
      errors[chain] = 0;
      total += lengths[chain];
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
    end
    if (!$value$plusargs("flops=%d", flops)) begin
      $display("SCAN FAIL: no flop count");
      $fatal(1);
    end
    if (total != flops) begin
      $display("SCAN FAIL: the chains hold %0d flops and the netlist %0d", total, flops);
      failures++;
    end

    // Shift in at the falling edge and compare after it. After rising edge n a chain of length L shows
    // the bit shifted in before edge n - L + 1, inverted once for each stage.
    for (int shift = 0; shift < longest + PATTERN_BITS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, shift);
      end
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift + 1 >= lengths[chain] && shift + 1 < lengths[chain] + PATTERN_BITS) begin
          expected = pattern(chain, shift + 1 - lengths[chain]) ^ lengths[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4) begin
              $display("chain %0d: shift %0d gave %b, expected %b", chain, shift + 1, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
      end
    end

    // results
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, lengths[chain], checked[chain], errors[chain]);
      if (errors[chain] > 0 || checked[chain] != PATTERN_BITS) begin
        failures++;
      end
    end
    if (failures > 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
    $display("SCAN PASS: %0d chains, %0d flops", CHAINS, total);
    $finish;
  end

endmodule
