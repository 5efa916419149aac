/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNDRIVEN */
module pvt_sensor (
  input  logic        clk,
  input  logic [3:0]  sel,
  input  logic        start,
  output logic [11:0] code,
  output logic        done
);
endmodule
/* verilator lint_on UNDRIVEN */
/* verilator lint_on UNUSEDSIGNAL */
