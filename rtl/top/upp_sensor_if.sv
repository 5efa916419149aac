module upp_sensor_if (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write,
  input  logic [3:0]  write_channel,
  input  logic        write_start,
  output logic [31:0] control,
  output logic [31:0] result,
  output logic [3:0]  sensor_sel,
  output logic        sensor_start,
  input  logic [11:0] sensor_code,
  input  logic        sensor_done
);

  localparam int HOLDOFF_CYCLES = 160;

  logic [7:0]  holdoff_count;
  logic        holdoff;
  logic        busy;
  logic        accept_write;
  logic        finish;
  logic [3:0]  channel;
  logic [11:0] code;
  logic [3:0]  code_channel;
  logic        code_valid;

  // a conversion started before a ref reset ends within this time and is not stored
  assign holdoff = holdoff_count != 8'(HOLDOFF_CYCLES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff_count <= '0;
    end else if (holdoff) begin
      holdoff_count <= holdoff_count + 8'd1;
    end
  end

  // control; a write during a conversion or the hold-off is ignored
  assign accept_write = write & !busy & !holdoff;
  assign finish = busy & sensor_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel <= '0;
      busy <= 1'b0;
      sensor_start <= 1'b0;
    end else begin
      sensor_start <= accept_write & write_start;
      if (accept_write) begin
        channel <= write_channel;
        busy <= write_start;
      end else if (finish) begin
        busy <= 1'b0;
      end
    end
  end

  assign sensor_sel = channel;

  // result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code <= '0;
      code_channel <= '0;
      code_valid <= 1'b0;
    end else if (accept_write & write_start) begin
      code_valid <= 1'b0;
    end else if (finish) begin
      code <= sensor_code;
      code_channel <= channel;
      code_valid <= 1'b1;
    end
  end

  assign control = {22'd0, holdoff, busy, 4'd0, channel};
  assign result = {code_valid, 11'd0, code_channel, 4'd0, code};

endmodule
