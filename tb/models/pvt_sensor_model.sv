package pvt_sensor_model_pkg;

  int unsigned protocol_errors = 0;

  // code of the conversion with this number since power-up, so that a bench can predict it
  function automatic logic [11:0] sensor_code(input logic [3:0] channel, input int unsigned conversion);
    logic [31:0] mix;
    mix = conversion * 32'h0000_9e37 + {28'd0, channel} * 32'h0000_02b1 + 32'h0000_05a5;
    return mix[11:0] ^ mix[23:12];
  endfunction

endpackage

module pvt_sensor (
  input  logic        clk,
  input  logic [3:0]  sel,
  input  logic        start,
  output logic [11:0] code,
  output logic        done
);

  import pvt_sensor_model_pkg::*;

  int unsigned conversions = 0;
  int unsigned remaining = 0;
  logic busy = 1'b0;
  logic [3:0] channel = 4'd0;
  logic [31:0] lfsr = 32'h1d87_2b41;
  int unsigned seed;

  initial begin
    code = 12'd0;
    done = 1'b0;
    if ($value$plusargs("seed=%d", seed)) begin
      lfsr = lfsr ^ (seed * 32'h9e37_79b9);
    end
    if (lfsr == 0) begin
      lfsr = 32'h1;
    end
  end

  // start is a one-cycle pulse with sel, and done a one-cycle pulse 20 to 128 cycles later. The code holds
  // until the next done, and the outputs change 1.5 ns after the clock.
  always @(posedge clk) begin
    done <= #1.5ns 1'b0;
    if (start) begin
      if (busy) begin
        $display("ERROR: pvt_sensor: start while a conversion is busy");
        protocol_errors++;
      end else begin
        busy <= 1'b1;
        channel <= sel;
        remaining <= 20 + (lfsr % 109);
        lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      end
    end else if (busy) begin
      if (remaining <= 2) begin
        busy <= 1'b0;
        done <= #1.5ns 1'b1;
        code <= #1.5ns sensor_code(channel, conversions);
        conversions <= conversions + 1;
      end else begin
        remaining <= remaining - 1;
      end
    end
  end

endmodule
