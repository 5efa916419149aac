module upp_hash (
  input  logic [1:0]  key_type,
  input  logic [63:0] key,
  output logic [2:0]  shard
);

  import upp_pkg::*;

  // the bucket bits are computed again inside the shard
  logic [HASH_BITS-1:3] bucket_unused;

  assign {bucket_unused, shard} = h3_hash(key_type, key);

endmodule
