module sjf_hash_lane (
  input  logic [31:0]                      key,
  output logic [sjf_pkg::LINK_HASH_W-1:0]  hash
);

  logic [sjf_pkg::HASH_BITS-1:2] bits;

  // h[1:0] and the slice are formed at ingress
  for (genvar index = 2; index < sjf_pkg::HASH_BITS; index++) begin : g_bit
    localparam logic [31:0] MASK = sjf_pkg::hash_mask(index);
    assign bits[index] = ^(key & MASK);
  end

  assign hash = bits;

endmodule
