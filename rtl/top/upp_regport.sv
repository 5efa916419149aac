module upp_regport (
  input  logic        ref_clk,
  input  logic        ref_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_error,
  output logic        sensor_write,
  input  logic [31:0] sensor_control,
  input  logic [31:0] sensor_result,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic        access_wdata,
  input  logic [31:0] access_rdata,
  input  logic        access_settled
);

  localparam logic [31:0] ID_VALUE = 32'h5550_0001;

  typedef enum logic [1:0] {
    IDLE,
    CORE,
    DONE
  } state_t;

  state_t      state;
  logic        request;
  logic        ref_register;
  logic        core_register;
  logic        read_only;
  logic        bad_access;
  logic        core_up;
  logic        core_ack_synced;
  logic        cross_request;
  logic        finish;
  logic        finish_error;
  logic [31:0] finish_data;
  logic [31:0] ref_read_data;
  logic [31:0] scratch;
  logic        scratch_clk;
  logic        rdata_clk;
  logic        capture_clk;
  logic        start_core;
  logic        core_request;
  logic        core_ack;
  logic [31:0] held_data;
  logic        held_clk;

  // request seen
  always_ff @(posedge ref_clk) begin
    if (!ref_rst_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  // address map
  always_comb begin
    ref_register = 1'b0;
    core_register = 1'b0;
    read_only = 1'b1;
    ref_read_data = '0;
    case (reg_addr)
      8'h00: begin
        ref_register = 1'b1;
        ref_read_data = ID_VALUE;
      end
      8'h01: begin
        ref_register = 1'b1;
        read_only = 1'b0;
        ref_read_data = scratch;
      end
      8'h02, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09,
      8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17, 8'h18, 8'h19: begin
        core_register = 1'b1;
      end
      8'h03: begin
        core_register = 1'b1;
        read_only = 1'b0;
      end
      8'h20: begin
        ref_register = 1'b1;
        read_only = 1'b0;
        ref_read_data = sensor_control;
      end
      8'h21: begin
        ref_register = 1'b1;
        ref_read_data = sensor_result;
      end
      default: begin
      end
    endcase
  end

  assign bad_access = !(ref_register | core_register) | (reg_write & read_only);

  // core reset state and acknowledge, both seen in ref_clk
  // These carry core-domain state, so a ref reset alone must not clear them.
  sync_bit u_core_state_sync (
    .clk(ref_clk),
    .rst_n(1'b1),
    .d(core_rst_n),
    .q(core_up)
  );

  sync_bit u_ack_sync (
    .clk(ref_clk),
    .rst_n(1'b1),
    .d(core_ack),
    .q(core_ack_synced)
  );

  // access sequence
  always_comb begin
    finish = 1'b0;
    finish_error = 1'b0;
    finish_data = '0;
    start_core = 1'b0;
    case (state)
      IDLE: begin
        if (request) begin
          if (bad_access) begin
            finish = 1'b1;
            finish_error = 1'b1;
          end else if (ref_register) begin
            finish = 1'b1;
            finish_data = reg_write ? '0 : ref_read_data;
          end else if (!core_up) begin
            finish = 1'b1;
            finish_error = 1'b1;
          end else begin
            start_core = !core_ack_synced;
          end
        end
      end
      CORE: begin
        if (!core_up) begin
          finish = 1'b1;
          finish_error = 1'b1;
        end else if (core_ack_synced) begin
          finish = 1'b1;
          finish_data = access_write ? '0 : held_data;
        end
      end
      default: begin
      end
    endcase
  end

  // a core reset drops the crossing request at once, so no access runs after its error
  always_ff @(posedge ref_clk) begin
    if (!ref_rst_n) begin
      state <= IDLE;
      cross_request <= 1'b0;
      reg_ack <= 1'b0;
      reg_error <= 1'b0;
    end else begin
      if (finish) begin
        state <= DONE;
        cross_request <= 1'b0;
        reg_ack <= 1'b1;
        reg_error <= finish_error;
      end else if (start_core) begin
        state <= CORE;
        cross_request <= 1'b1;
      end else if (state == DONE && !request) begin
        state <= IDLE;
        reg_ack <= 1'b0;
      end
    end
  end

  clock_gate u_rdata_gate (
    .clk(ref_clk),
    .enable(finish | !ref_rst_n),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= ref_rst_n ? finish_data : '0;
  end

  // ref_clk registers
  clock_gate u_scratch_gate (
    .clk(ref_clk),
    .enable(!ref_rst_n | (state == IDLE && request && reg_write && reg_addr == 8'h01)),
    .test_enable(scan_en),
    .gated_clk(scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    scratch <= ref_rst_n ? reg_wdata : '0;
  end

  assign sensor_write = (state == IDLE) & request & reg_write & (reg_addr == 8'h20);

  // access held for the core side while the crossing runs, CONTROL[0] being the only core bit written
  clock_gate u_capture_gate (
    .clk(ref_clk),
    .enable(start_core),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_write <= reg_write;
    access_addr <= reg_addr;
    access_wdata <= reg_wdata[0];
  end

  // core side of the crossing
  sync_bit u_request_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(cross_request),
    .q(core_request)
  );

  assign access_valid = core_request & !core_ack & access_settled;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_ack <= 1'b0;
    end else if (!core_request) begin
      core_ack <= 1'b0;
    end else if (access_valid) begin
      core_ack <= 1'b1;
    end
  end

  // the held data is not reset, so a captured value is never partly cleared
  clock_gate u_held_gate (
    .clk(core_clk),
    .enable(access_valid & !access_write),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= access_rdata;
  end

endmodule
