// CRC-64 of the 5-tuple as one balanced XOR tree per hash bit.
module rtr_hash
  import rtr_pkg::*;
(
  input  logic [TUPLE_WIDTH-1:0] tuple,
  output logic [63:0]            hash
);

  // The CRC starts from zero, so it is linear in the tuple, and hash bit k is
  // the parity of the tuple bits whose own CRC has bit k set. Written per bit,
  // the taps form shallow trees instead of the serial shift chain.
  function automatic logic [63:0] unit_crc(int position);
    logic [63:0] crc;
    logic        feedback;
    crc = '0;
    for (int i = TUPLE_WIDTH - 1; i >= 0; i--) begin
      feedback = crc[63] ^ (i == position);
      crc      = {crc[62:0], 1'b0} ^ ({64{feedback}} & HASH_POLY);
    end
    return crc;
  endfunction

  function automatic logic [TUPLE_WIDTH-1:0] taps(logic [5:0] hash_bit);
    logic [TUPLE_WIDTH-1:0] mask;
    logic [63:0]            crc;
    for (int i = 0; i < TUPLE_WIDTH; i++) begin
      crc     = unit_crc(i);
      mask[i] = crc[hash_bit];
    end
    return mask;
  endfunction

  for (genvar k = 0; k < 64; k++) begin : g_bit
    localparam logic [TUPLE_WIDTH-1:0] TAPS = taps(6'(k));
    assign hash[k] = ^(tuple & TAPS);
  end

endmodule
