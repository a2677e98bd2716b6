// SEC-DED check and correction of a flowlet entry read from the table.
module rtr_secded_dec
  import rtr_pkg::*;
(
  input  logic [ENTRY_WIDTH-1:0] word,
  output logic [ENTRY_DATA-1:0]  data,
  output logic                   corrected,
  output logic                   uncorrectable
);

  function automatic logic [5:0] data_position(int bit_index);
    logic [5:0] found;
    int         index;
    found = '0;
    index = 0;
    for (int position = 3; position < 64; position++)
      if ((position & (position - 1)) != 0) begin
        if (index == bit_index)
          found = 6'(position);
        index++;
      end
    return found;
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  logic [ENTRY_WIDTH-1:0] expected;        // only the Hamming check bits are compared
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]             syndrome;
  logic                   parity_error;

  rtr_secded_enc u_enc (
    .data (word[ENTRY_DATA-1:0]),
    .word (expected)
  );

  // SYNDROME
  assign syndrome     = word[ENTRY_WIDTH-2:ENTRY_DATA] ^ expected[ENTRY_WIDTH-2:ENTRY_DATA];
  assign parity_error = ^word;

  // CORRECTION
  for (genvar i = 0; i < ENTRY_DATA; i++) begin : g_correct
    localparam logic [5:0] POSITION = data_position(i);
    assign data[i] = word[i] ^ (parity_error && syndrome == POSITION);
  end

  // A zero syndrome with bad parity is an error in the parity bit itself.
  assign corrected     = parity_error;
  assign uncorrectable = !parity_error && syndrome != 6'd0;

endmodule
