module upp_event (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         table_ready,
  input  logic         evt_valid,
  input  logic [127:0] evt_data,
  output logic         evt_credit,
  output logic         evt_link_up,
  input  logic         evt_resync,
  input  logic [7:0]   op_credit,
  output logic [7:0]   op_valid,
  output logic [95:0]  op_data_west,
  output logic [95:0]  op_data_east,
  output logic         resync_active,
  output logic         event_accepted,
  output logic         event_dropped,
  output logic         event_ignored,
  output logic         event_invalid
);

  import upp_pkg::*;

  localparam int RESYNC_HOLD = 13;

  logic         accept;
  logic         arrival_valid;
  logic [127:0] arrival_data;
  logic [127:0] fifo [EVENT_CREDITS];
  logic [3:0]   fifo_clk;
  logic [1:0]   fifo_head;
  logic [1:0]   fifo_tail;
  logic [2:0]   fifo_count;
  logic         fifo_full;
  logic         fifo_busy;
  logic         write;
  logic         pop;
  logic [127:0] head_event;
  logic [1:0]   opcode;
  logic [1:0]   ue_type;
  logic         ue_valid;
  logic         ignore;
  logic         ue_phase;
  logic         stage_load;
  logic         stage_clk;
  logic         staged;
  logic [95:0]  staged_op;
  logic         staged_last;
  logic         staged_invalid;
  logic [2:0]   shard;
  logic [7:0]   select;
  logic [2:0]   credit [SHARDS];
  logic         send;
  logic [7:0]   bus_valid;
  logic [3:0]   east_valid;
  logic         east_clk;
  logic         resync_pulse;
  logic [3:0]   resync_timer;
  logic         resync_next;
  logic         link_up_next;
  logic [2:0]   credit_owed;
  logic         credit_send;
  logic         link_up_register;
  logic         credit_register;

  // Port register. An event is judged in the cycle it arrives, against the link state the sender saw
  // and the events held here including the one in this register, and enters the queue one cycle later.
  assign fifo_full = fifo_count[2] | ((fifo_count == 3'd3) & arrival_valid);
  assign accept = evt_valid & evt_link_up & !fifo_full;

  // The data register loads in every cycle: only arrival_valid says that it holds an event, and it
  // is read only then. An enable from evt_valid, which arrives late in the cycle, missed setup by
  // 26 ps at 128 registers after the top's clock tree (runs/top_r04_route).
  always_ff @(posedge clk) begin
    arrival_data <= evt_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= accept;
    end
  end

  // event queue
  assign fifo_busy = |fifo_count;
  assign write = arrival_valid;

  for (genvar i = 0; i < EVENT_CREDITS; i++) begin : g_fifo
    logic [127:0] entry;

    clock_gate u_gate (
      .clk(clk),
      .enable(write & (fifo_tail == 2'(i))),
      .test_enable(scan_en),
      .gated_clk(fifo_clk[i])
    );

    always_ff @(posedge fifo_clk[i]) begin
      entry <= arrival_data;
    end

    assign fifo[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
    end else begin
      fifo_head <= fifo_head + 2'(pop);
      fifo_tail <= fifo_tail + 2'(write);
      fifo_count <= fifo_count + 3'(write) - 3'(pop);
    end
  end

  // each operation is copied from the queue head, then hashed and sent
  assign head_event = fifo[fifo_head];
  assign opcode = head_event[127:126];
  assign ue_type = head_event[97:96];
  assign ue_valid = (ue_type == TYPE_IPV4) | (ue_type == TYPE_IPV6);
  assign stage_load = fifo_busy & !staged;

  clock_gate u_stage_gate (
    .clk(clk),
    .enable(stage_load),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    staged_op <= {opcode,
                  ue_phase ? ue_type : TYPE_TEID,
                  ue_phase ? head_event[63:0] : {32'd0, head_event[95:64]},
                  head_event[125:98]};
    staged_last <= ue_phase | !ue_valid | (&opcode);
    staged_invalid <= !ue_phase & !ue_valid & !(&opcode);
  end

  upp_hash u_hash_event (
    .key_type(staged_op[93:92]),
    .key(staged_op[91:28]),
    .shard(shard)
  );

  assign select = 8'd1 << shard;

  // an ignored event is only counted and its credit returned
  assign ignore = staged & (&staged_op[95:94]);
  assign send = staged & !(&staged_op[95:94]) & (|credit[shard]);
  assign pop = ignore | (send & staged_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged <= 1'b0;
      ue_phase <= 1'b0;
    end else begin
      staged <= stage_load | (staged & !send & !ignore);
      if (pop) begin
        ue_phase <= 1'b0;
      end else if (send) begin
        ue_phase <= 1'b1;
      end
    end
  end

  // operation credits
  always_ff @(posedge clk) begin
    for (int k = 0; k < SHARDS; k++) begin
      if (!rst_n) begin
        credit[k] <= 3'(OP_QUEUE_DEPTH);
      end else if (send & select[k] & !op_credit[k]) begin
        credit[k] <= credit[k] - 3'd1;
      end else if (!(send & select[k]) & op_credit[k]) begin
        credit[k] <= credit[k] + 3'd1;
      end
    end
  end

  // operation bus, with a station for columns 2 and 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= '0;
      east_valid <= '0;
    end else begin
      bus_valid <= {8{send}} & select;
      east_valid <= bus_valid[7:4];
    end
  end

  clock_gate u_east_gate (
    .clk(clk),
    .enable(|bus_valid[7:4]),
    .test_enable(scan_en),
    .gated_clk(east_clk)
  );

  // the staged operation is reloaded no earlier than the edge at which the shards take it
  always_ff @(posedge east_clk) begin
    op_data_east <= staged_op;
  end

  assign op_data_west = staged_op;
  assign op_valid = {east_valid, bus_valid[3:0]};

  // link state; a pulse while the link is down is ignored
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resync_pulse <= 1'b0;
    end else begin
      resync_pulse <= evt_resync & evt_link_up;
    end
  end

  assign resync_next = resync_pulse | (resync_active & (fifo_busy | (|resync_timer)));
  assign link_up_next = table_ready & !resync_pulse & !resync_next;

  // the timer keeps the link down until the 16th edge after the pulse, past the sender's round trip
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resync_active <= 1'b0;
      resync_timer <= '0;
      link_up_register <= 1'b0;
    end else begin
      resync_active <= resync_next;
      link_up_register <= link_up_next;
      if (resync_pulse) begin
        resync_timer <= 4'(RESYNC_HOLD);
      end else if (|resync_timer) begin
        resync_timer <= resync_timer - 4'd1;
      end
    end
  end

  // four credits after every rise of the link, then one per completed event
  assign credit_send = evt_link_up & !resync_pulse & (|credit_owed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_owed <= '0;
    end else if (resync_pulse) begin
      credit_owed <= '0;
    end else if (link_up_next & !evt_link_up) begin
      credit_owed <= 3'(EVENT_CREDITS);
    end else begin
      credit_owed <= credit_owed - 3'(credit_send) + 3'(pop && evt_link_up && !resync_active);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_register <= 1'b0;
    end else begin
      credit_register <= credit_send;
    end
  end

  // The reset gates both outputs, so they are low at the edge at which the reset clears the link.
  assign evt_link_up = link_up_register & rst_n;
  assign evt_credit = credit_register & rst_n;

  // counted outcomes
  assign event_accepted = write;
  assign event_dropped = evt_valid & !accept;
  assign event_ignored = ignore;
  assign event_invalid = send & staged_invalid;

endmodule
