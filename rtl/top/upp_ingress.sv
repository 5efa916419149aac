module upp_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        table_ready,
  input  logic        hdr_valid,
  output logic        hdr_ready,
  input  logic [77:0] hdr_data,
  input  logic        advance,
  input  logic        result_taken,
  output logic        head_valid,
  output logic [77:0] head_data,
  output logic [5:0]  head_hash
);

  logic        ready_register;
  logic        accept;
  logic        head_free;
  logic        head_load;
  logic        skid_valid;
  logic        skid_valid_next;
  logic        skid_load;
  logic [77:0] skid_data;
  logic [77:0] head_data_next;
  logic [5:0]  in_flight;
  logic [5:0]  in_flight_up;
  logic [5:0]  in_flight_down;
  logic        below_31;
  logic        below_32;
  logic        room_next;
  logic        taken;
  logic [2:0]  hash_high;
  logic [2:0]  hash_low;
  logic [5:0]  skid_hash;

  assign accept = hdr_valid & hdr_ready;
  assign head_free = !head_valid | advance;
  assign head_load = head_free & (skid_valid | accept);
  assign skid_load = accept & !head_free;

  // shard select in two halves, joined by one xor at dispatch. The hash is linear, so the
  // halves combine exactly, and each half is short enough for the input budget.
  upp_hash u_hash_high (
    .key_type(hdr_data[77:76]),
    .key({hdr_data[75:44], 32'd0}),
    .shard(hash_high)
  );

  upp_hash u_hash_low (
    .key_type(2'd0),
    .key({32'd0, hdr_data[43:12]}),
    .shard(hash_low)
  );

  // head register, refilled from the skid first
  assign head_data_next = skid_valid ? skid_data : hdr_data;

  // hdr_valid reaches the load enables late in the cycle, so the head and skid registers take them
  // as data enables rather than through clock gates, which are clocked ahead of their registers
  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= head_data_next;
      head_hash <= skid_valid ? skid_hash : {hash_high, hash_low};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= skid_valid | accept;
    end
  end

  // skid register
  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_data <= hdr_data;
      skid_hash <= {hash_high, hash_low};
    end
  end

  assign skid_valid_next = skid_valid ? !head_free : skid_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  // lookups accepted and not yet returned. A returned result is counted one cycle late, which
  // keeps the late result ready off this path and only errs towards fewer lookups in flight.
  assign in_flight_up = in_flight + 6'd1;
  assign in_flight_down = in_flight - 6'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else begin
      taken <= result_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else if (accept & !taken) begin
      in_flight <= in_flight_up;
    end else if (!accept & taken) begin
      in_flight <= in_flight_down;
    end
  end

  assign below_31 = in_flight < 6'd31;
  assign below_32 = in_flight < 6'd32;

  always_comb begin
    case ({accept, taken})
      2'b00: room_next = below_32;
      2'b10: room_next = below_31;
      2'b01: room_next = 1'b1;
      default: room_next = below_32;
    endcase
  end

  // ready
  // The reset gates the output, so it is low at the edge at which the reset clears the stream.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_register <= 1'b0;
    end else begin
      ready_register <= table_ready & !skid_valid_next & room_next;
    end
  end

  assign hdr_ready = ready_register & rst_n;

endmodule
