package upp_pkg;

  localparam int KEY_BITS = 64;
  localparam int TYPE_BITS = 2;
  localparam int SESSION_BITS = 22;
  localparam int QOS_BITS = 6;
  localparam int TAG_BITS = 12;
  localparam int ROB_BITS = 5;
  localparam int ROB_DEPTH = 32;
  localparam int SHARDS = 8;
  localparam int SHARD_QUEUE_DEPTH = 16;
  localparam int OP_QUEUE_DEPTH = 4;
  localparam int EVENT_CREDITS = 4;
  localparam int STASH_DEPTH = 16;
  localparam int MOVE_LIMIT = 32;
  localparam int RETRY_MOVE_LIMIT = 4;
  localparam int BUCKET_BITS = 8;
  localparam int HASH_BITS = 19;

  // key types
  localparam logic [1:0] TYPE_TEID = 2'd0;
  localparam logic [1:0] TYPE_IPV4 = 2'd1;
  localparam logic [1:0] TYPE_IPV6 = 2'd2;
  localparam logic [1:0] TYPE_INVALID = 2'd3;

  // shard operation opcodes
  localparam logic [1:0] OP_CREATE = 2'd0;
  localparam logic [1:0] OP_MODIFY = 2'd1;
  localparam logic [1:0] OP_DELETE = 2'd2;

  // operation outcomes
  localparam logic [2:0] OUTCOME_DONE = 3'd0;
  localparam logic [2:0] OUTCOME_DUPLICATE = 3'd1;
  localparam logic [2:0] OUTCOME_NOT_FOUND = 3'd2;
  localparam logic [2:0] OUTCOME_TABLE_FULL = 3'd3;
  localparam logic [2:0] OUTCOME_PARKED = 3'd4;

  // lane widths
  localparam int LOOKUP_LANE_BITS = TYPE_BITS + KEY_BITS + ROB_BITS;
  localparam int OP_BITS = 2 + TYPE_BITS + KEY_BITS + SESSION_BITS + QOS_BITS;
  localparam int RETURN_LANE_BITS = 1 + ROB_BITS + 1 + SESSION_BITS + QOS_BITS + 1;

  // H3 rows, row 0 in the low bits, written by tools/gen_h3.py
  localparam logic [66*HASH_BITS-1:0] H3_ROWS = {
    66'h1cea1d1f98c2039e6,
    66'h1eb94fe2a3fa339c0,
    66'h24c85eb57c46d9a52,
    66'h32c3c4f7992feb21d,
    66'h15bd40ffc841ca2f7,
    66'h2b1be3726a9726996,
    66'h211853458c4b37d86,
    66'h060cbe5d358a7a7b4,
    66'h392f24154c959dd91,
    66'h367450ba8711cf2ee,
    66'h1a224c6bdd930f67f,
    66'h1a79d592730eea260,
    66'h17c66dd1bdab59da3,
    66'h3b23a5dc8fa51aa73,
    66'h33b887641906be180,
    66'h2189451f4af25097f,
    66'h01a8bc95d45807987,
    66'h34db2743450cad104,
    66'h0154feacfea461804
  };

  function automatic logic [HASH_BITS-1:0] h3_hash(input logic [1:0] key_type, input logic [63:0] key);
    logic [65:0] value;
    logic [HASH_BITS-1:0] result;
    value = {key_type, key};
    for (int bit_index = 0; bit_index < HASH_BITS; bit_index++) begin
      result[bit_index] = ^(value & H3_ROWS[66*bit_index +: 66]);
    end
    return result;
  endfunction

endpackage
