module upp_dispatch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   head_valid,
  input  logic [65:0]  head0_key,
  input  logic [65:0]  head1_key,
  input  logic [5:0]   head0_hash,
  input  logic [5:0]   head1_hash,
  output logic [1:0]   advance,
  output logic [4:0]   alloc0_index,
  output logic [4:0]   alloc1_index,
  input  logic [15:0]  lookup_credit,
  output logic [15:0]  lkp_valid,
  output logic [141:0] lkp_data_west,
  output logic [141:0] lkp_data_east
);

  import upp_pkg::*;

  logic [2:0]   shard0;
  logic [2:0]   shard1;
  logic [4:0]   credit_plus [SHARDS];
  logic [7:0]   select0;
  logic [7:0]   select1;
  logic [SHARDS-1:0][4:0] credit;
  logic [7:0]   has_one;
  logic [7:0]   has_two;
  logic         conflict;
  logic         conflict_short;
  logic         stream1_first;
  logic         go0;
  logic         go1;
  logic [15:0]  dispatch_valid;
  logic [70:0]  lane0_data;
  logic [70:0]  lane1_data;
  logic [141:0] dispatch_data;
  logic [7:0]   west_valid;
  logic [7:0]   east_valid;
  logic         lane0_clk;
  logic         lane1_clk;
  logic         west_clk;
  logic         east_clk;

  // shard select
  assign shard0 = head0_hash[5:3] ^ head0_hash[2:0];
  assign shard1 = head1_hash[5:3] ^ head1_hash[2:0];

  assign select0 = 8'd1 << shard0;
  assign select1 = 8'd1 << shard1;

  // credit check
  always_comb begin
    for (int k = 0; k < SHARDS; k++) begin
      has_one[k] = |credit[k];
      has_two[k] = credit[k] > 5'd1;
    end
  end

  // both streams on one shard with one credit left take turns
  assign conflict = head_valid[0] & head_valid[1] & (shard0 == shard1);
  assign conflict_short = conflict & !has_two[shard0];

  assign go0 = head_valid[0] & has_one[shard0] & !(conflict_short & stream1_first);
  assign go1 = head_valid[1] & has_one[shard1] & !(conflict_short & !stream1_first);
  assign advance = {go1, go0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream1_first <= 1'b0;
    end else if (conflict_short & has_one[shard0]) begin
      stream1_first <= !stream1_first;
    end
  end

  // credit counters, with returned credits added before the late grants select
  always_comb begin
    for (int k = 0; k < SHARDS; k++) begin
      credit_plus[k] = credit[k] + 5'(lookup_credit[2*k +: 2]);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SHARDS; k++) begin
      if (!rst_n) begin
        credit[k] <= 5'(SHARD_QUEUE_DEPTH);
      end else begin
        case ({go1 & select1[k], go0 & select0[k]})
          2'b00: credit[k] <= credit_plus[k];
          2'b11: credit[k] <= credit_plus[k] - 5'd2;
          default: credit[k] <= credit_plus[k] - 5'd1;
        endcase
      end
    end
  end

  // reorder buffer allocation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc0_index <= '0;
      alloc1_index <= '0;
    end else begin
      alloc0_index <= alloc0_index + 5'(go0);
      alloc1_index <= alloc1_index + 5'(go1);
    end
  end

  // dispatch register at the west end of the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_valid <= '0;
    end else begin
      for (int k = 0; k < SHARDS; k++) begin
        dispatch_valid[2*k] <= go0 & select0[k];
        dispatch_valid[2*k+1] <= go1 & select1[k];
      end
    end
  end

  clock_gate u_lane0_gate (
    .clk(clk),
    .enable(go0),
    .test_enable(scan_en),
    .gated_clk(lane0_clk)
  );

  clock_gate u_lane1_gate (
    .clk(clk),
    .enable(go1),
    .test_enable(scan_en),
    .gated_clk(lane1_clk)
  );

  always_ff @(posedge lane0_clk) begin
    lane0_data <= {head0_key, alloc0_index};
  end

  always_ff @(posedge lane1_clk) begin
    lane1_data <= {head1_key, alloc1_index};
  end

  // stations, one for columns 0 and 1 and one for columns 2 and 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid <= '0;
      east_valid <= '0;
    end else begin
      west_valid <= dispatch_valid[7:0];
      east_valid <= dispatch_valid[15:8];
    end
  end

  assign dispatch_data = {lane1_data, lane0_data};

  // each station loads only for its own shards, so the far half of the bus is quiet
  clock_gate u_west_gate (
    .clk(clk),
    .enable(|dispatch_valid[7:0]),
    .test_enable(scan_en),
    .gated_clk(west_clk)
  );

  clock_gate u_east_gate (
    .clk(clk),
    .enable(|dispatch_valid[15:8]),
    .test_enable(scan_en),
    .gated_clk(east_clk)
  );

  always_ff @(posedge west_clk) begin
    lkp_data_west <= dispatch_data;
  end

  always_ff @(posedge east_clk) begin
    lkp_data_east <= dispatch_data;
  end

  assign lkp_valid = {east_valid, west_valid};

endmodule
