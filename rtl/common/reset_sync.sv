module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_n
);

  // plain flops, so both edges of the reset reach the design on a clock edge
  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], rst_pin_n};
  end

  assign rst_n = stage[STAGES-1];

endmodule
