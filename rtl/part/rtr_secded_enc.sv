// SEC-DED encoder of a flowlet entry, extended Hamming (64,57).
module rtr_secded_enc
  import rtr_pkg::*;
(
  input  logic [ENTRY_DATA-1:0]  data,
  output logic [ENTRY_WIDTH-1:0] word
);

  // Data bit i sits at the i-th Hamming position from 3 to 63 that is not a
  // power of two, and check bit j covers the positions with bit j set.
  function automatic logic [ENTRY_DATA-1:0] check_mask(int check);
    logic [ENTRY_DATA-1:0] mask;
    int                    index;
    mask  = '0;
    index = 0;
    for (int position = 3; position < 64; position++)
      if ((position & (position - 1)) != 0) begin
        mask[index] = ((position >> check) & 1) == 1;
        index++;
      end
    return mask;
  endfunction

  logic [5:0] check;

  for (genvar j = 0; j < 6; j++) begin : g_check
    localparam logic [ENTRY_DATA-1:0] MASK = check_mask(j);
    assign check[j] = ^(data & MASK);
  end

  // Overall parity makes the code distance 4
  assign word = {^{data, check}, check, data};

endmodule
