// Flowlet table of eight register-file banks with the read bank multiplexer.
module rtr_flowlet_table
  import rtr_pkg::*;
(
  input  logic                   clk,
  input  logic                   read_enable,
  input  logic [INDEX_WIDTH-1:0] read_index,
  output logic [ENTRY_WIDTH-1:0] read_word,      // valid in the cycle after the read edge
  input  logic                   write_enable,
  input  logic [INDEX_WIDTH-1:0] write_index,
  input  logic [ENTRY_WIDTH-1:0] write_word,
  input  logic                   clear,
  input  logic [6:0]             clear_row
);

  localparam int BANKS = 8;

  logic [2:0]                        read_bank;
  logic [BANKS-1:0][ENTRY_WIDTH-1:0] bank_data;

  always_ff @(posedge clk)
    read_bank <= read_index[9:7];

  // BANKS
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic bank_read;
    logic bank_write;

    assign bank_read  = read_enable && read_index[9:7] == 3'(b);
    assign bank_write = clear || (write_enable && write_index[9:7] == 3'(b));

    rtr_ram_1r1w_128x64 u_ram (
      .clk           (clk),
      .read_enable   (bank_read),
      .read_address  (read_index[6:0]),
      .read_data     (bank_data[b]),
      .write_enable  (bank_write),
      .write_address (clear ? clear_row : write_index[6:0]),
      .write_data    (clear ? '0 : write_word),
      .write_mask    ('1)
    );
  end

  // BANK MUX
  assign read_word = bank_data[read_bank];

endmodule
