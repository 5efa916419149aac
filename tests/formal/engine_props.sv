module engine_props (
  input logic       clk,
  input logic       scan_en,
  input logic [2:0] state,
  input logic [1:0] phase,
  input logic [2:0] kind,
  input logic [2:0] plan_kind,
  input logic       plan_subtable,
  input logic       plan_load,
  input logic       write_done,
  input logic [1:0] read_mask,
  input logic       engine_grant,
  input logic       subtable,
  input logic [1:0] image_load,
  input logic [3:0] write_mask
);

  localparam logic [2:0] CLEAR = 3'd0;
  localparam logic [2:0] IDLE = 3'd1;
  localparam logic [2:0] READ = 3'd2;
  localparam logic [2:0] EVAL = 3'd4;
  localparam logic [2:0] WRITE = 3'd5;
  localparam logic [2:0] PARK_CHECK = 3'd6;
  localparam logic [2:0] RETRY_PICK = 3'd7;
  localparam logic [1:0] SEARCH = 2'd0;
  localparam logic [1:0] RETRY = 2'd1;
  localparam logic [2:0] MOVE = 3'd2;
  localparam logic [2:0] DELETE = 3'd4;

  logic started = 1'b0;
  logic mutant_held;
  logic mutant_bit;
  logic moves_differ = 1'b0;
  logic image_differs = 1'b0;
  logic extra_read;
  logic moves_read;
  logic image_read;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // bit 1 of the read mask of mutant 98
  assign mutant_bit = started ? mutant_held : read_mask[1];

  always_ff @(posedge clk) begin
    if (state == WRITE || state == IDLE || state == RETRY_PICK) begin
      mutant_held <= 1'b1;
    end else begin
      mutant_held <= mutant_bit;
    end
  end

  // where the mutants differ from the design
  assign extra_read = state == READ && engine_grant && mutant_bit && !read_mask[1];

  always_ff @(posedge clk) begin
    if (write_done && kind == DELETE) begin
      moves_differ <= 1'b1;
    end else if (state == EVAL && (phase == SEARCH || phase == RETRY)) begin
      moves_differ <= 1'b0;
    end
    if (extra_read) begin
      image_differs <= 1'b1;
    end else if (image_load[1]) begin
      image_differs <= 1'b0;
    end
  end

  // reads of the moves count and of image 1
  assign moves_read = plan_load && plan_kind == MOVE;
  assign image_read = (state == EVAL && (phase == SEARCH || phase == RETRY || subtable || plan_subtable))
                      || (state == PARK_CHECK && subtable)
                      || (state == WRITE && subtable)
                      || (state == CLEAR && write_mask != 4'hf);

  always_comb begin
    assume (!scan_en);
    if (moves_differ) begin
      assert (!moves_read);
    end
    if (image_differs) begin
      assert (!image_read);
    end
  end

endmodule

bind shard_engine engine_props u_props (
  .clk(clk),
  .scan_en(scan_en),
  .state(state),
  .phase(phase),
  .kind(kind),
  .plan_kind(plan_kind),
  .plan_subtable(plan_subtable),
  .plan_load(plan_load),
  .write_done(write_done),
  .read_mask(read_mask),
  .engine_grant(engine_grant),
  .subtable(subtable),
  .image_load(image_load),
  .write_mask(write_mask)
);
