// Flowlet read-modify-write pipeline: lookup, forwarding, keep rule and write-back.
module rtr_flowlet_pipe
  import rtr_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   ahead_valid,      // stage 7 holds a descriptor

  // Lookup, combinational in stage 3
  input  logic                   lookup_valid,
  input  logic [INDEX_WIDTH-1:0] lookup_index,
  input  logic [TAG_WIDTH-1:0]   lookup_tag,
  input  logic [STAMP_WIDTH-1:0] lookup_stamp,

  // Configuration and table clear
  input  logic [15:0]            threshold,
  input  logic [63:0]            inject_mask,
  output logic                   inject_used,
  input  logic                   clear,
  input  logic [6:0]             clear_row,

  // Path selection of the descriptor in stage 7
  input  logic                   best_valid,
  input  logic [2:0]             best_slot,
  input  logic [SLOTS-1:0]       route_valid,

  // Stage 8 outcome
  output logic [INDEX_WIDTH-1:0] index,
  output logic [2:0]             entry_slot,
  output logic                   keep,
  output logic                   sent,
  output logic [2:0]             sent_slot,
  output logic                   collision,
  output logic                   corrected,
  output logic                   uncorrectable
);

  typedef logic [ENTRY_DATA-1:0] entry_t;

  // Write-back register, and the write the table took at the last edge
  logic                   write_valid;
  logic [INDEX_WIDTH-1:0] write_index;
  entry_t                 write_entry;
  logic                   last_valid;
  logic [INDEX_WIDTH-1:0] last_index;
  entry_t                 last_entry;

  logic [ENTRY_WIDTH-1:0] table_word;
  logic [ENTRY_WIDTH-1:0] write_word;

  // TABLE
  rtr_secded_enc u_enc (
    .data (write_entry),
    .word (write_word)
  );

  rtr_flowlet_table u_table (
    .clk          (clk),
    .read_enable  (lookup_valid),
    .read_index   (lookup_index),
    .read_word    (table_word),
    .write_enable (write_valid),
    .write_index  (write_index),
    .write_word   (write_word ^ inject_mask),
    .clear        (clear),
    .clear_row    (clear_row)
  );

  assign inject_used = write_valid;

  // STAGE 3
  logic [INDEX_WIDTH-1:0] index3;
  logic [TAG_WIDTH-1:0]   tag3;
  logic [STAMP_WIDTH-1:0] stamp3;

  always_ff @(posedge clk) begin
    index3 <= lookup_index;
    tag3   <= lookup_tag;
    stamp3 <= lookup_stamp;
  end

  // STAGE 4
  // The row written at the read edge reads back unknown, so the write taken
  // at that edge is forwarded here along with the one pending at the port.
  logic                   hit4_write;
  logic                   hit4_last;
  logic [ENTRY_WIDTH-1:0] word4;
  logic                   forwarded4;
  logic [INDEX_WIDTH-1:0] index4;
  logic [TAG_WIDTH-1:0]   tag4;
  logic [STAMP_WIDTH-1:0] stamp4;

  assign hit4_write = write_valid && write_index == index3;
  assign hit4_last  = last_valid && last_index == index3;

  always_ff @(posedge clk) begin
    if (hit4_write)
      word4 <= {7'd0, write_entry};
    else if (hit4_last)
      word4 <= {7'd0, last_entry};
    else
      word4 <= table_word;
    forwarded4 <= hit4_write || hit4_last;
    index4     <= index3;
    tag4       <= tag3;
    stamp4     <= stamp3;
  end

  // STAGE 5
  entry_t                 decoded;
  logic                   decode_corrected;
  logic                   decode_uncorrectable;
  logic                   hit5;
  logic                   skip5;
  entry_t                 checked5;
  entry_t                 entry5;
  logic                   forwarded5;
  logic                   corrected5;
  logic                   uncorrectable5;
  logic [INDEX_WIDTH-1:0] index5;
  logic [TAG_WIDTH-1:0]   tag5;
  logic [STAMP_WIDTH-1:0] stamp5;

  rtr_secded_dec u_dec (
    .word          (word4),
    .data          (decoded),
    .corrected     (decode_corrected),
    .uncorrectable (decode_uncorrectable)
  );

  assign hit5  = write_valid && write_index == index4;
  assign skip5 = hit5 || forwarded4;

  // An uncorrectable entry counts as invalid
  always_comb begin
    checked5          = decoded;
    checked5[E_VALID] = decoded[E_VALID] && !decode_uncorrectable;
  end

  always_ff @(posedge clk) begin
    if (hit5)
      entry5 <= write_entry;
    else if (forwarded4)
      entry5 <= word4[ENTRY_DATA-1:0];
    else
      entry5 <= checked5;
    forwarded5     <= skip5;
    corrected5     <= decode_corrected;
    uncorrectable5 <= decode_uncorrectable;
    index5         <= index4;
    tag5           <= tag4;
    stamp5         <= stamp4;
  end

  // STAGE 6
  logic                   hit6;
  entry_t                 entry6;
  logic                   forwarded6;
  logic                   corrected6;
  logic                   uncorrectable6;
  logic [INDEX_WIDTH-1:0] index6;
  logic [TAG_WIDTH-1:0]   tag6;
  logic [STAMP_WIDTH-1:0] stamp6;
  logic [STAMP_WIDTH-1:0] gap6;              // to the stamp of entry6
  logic [STAMP_WIDTH-1:0] gap_ahead6;        // to the stamp of the descriptor one ahead

  assign hit6 = write_valid && write_index == index5;

  always_ff @(posedge clk) begin
    entry6         <= hit6 ? write_entry : entry5;
    forwarded6     <= hit6 || forwarded5;
    corrected6     <= corrected5;
    uncorrectable6 <= uncorrectable5;
    index6         <= index5;
    tag6           <= tag5;
    stamp6         <= stamp5;
    gap6           <= stamp5 - (hit6 ? write_entry[E_STAMP +: STAMP_WIDTH] : entry5[E_STAMP +: STAMP_WIDTH]);
    gap_ahead6     <= stamp5 - stamp6;
  end

  // STAGE 7
  // Everything that does not wait for the outcome of the descriptor one
  // ahead is settled here, for both the carried entry and that descriptor's
  // write-back, so that stage 8 only selects.
  logic                   hit7;
  logic [STAMP_WIDTH-1:0] gap_write6;
  entry_t                 carried7;
  entry_t                 entry7;
  logic                   forwarded7;
  logic                   corrected7;
  logic                   uncorrectable7;
  logic [INDEX_WIDTH-1:0] index7;
  logic [TAG_WIDTH-1:0]   tag7;
  logic [STAMP_WIDTH-1:0] stamp7;
  logic                   ahead7;            // the descriptor one ahead has this index
  logic                   gap_ok7;
  logic                   gap_ok_ahead7;
  logic                   tag_differs7;
  logic                   tag_differs_ahead7;

  assign hit7     = write_valid && write_index == index6;
  assign carried7 = hit7 ? write_entry : entry6;

  // The gaps are taken a stage early where they can be, so that only the
  // forward from the write-back still subtracts here.
  assign gap_write6 = stamp6 - write_entry[E_STAMP +: STAMP_WIDTH];

  always_ff @(posedge clk) begin
    entry7             <= carried7;
    forwarded7         <= hit7 || forwarded6;
    corrected7         <= corrected6;
    uncorrectable7     <= uncorrectable6;
    index7             <= index6;
    tag7               <= tag6;
    stamp7             <= stamp6;
    ahead7             <= ahead_valid && index7 == index6;
    gap_ok7            <= (hit7 ? gap_write6 : gap6) <= threshold;
    gap_ok_ahead7      <= gap_ahead6 <= threshold;
    tag_differs7       <= carried7[E_TAG +: TAG_WIDTH] != tag6;
    tag_differs_ahead7 <= tag7 != tag6;
  end

  // STAGE 8
  logic forwarded;
  logic entry_valid;
  logic gap_ok;
  logic tag_differs;
  logic slot_ok;

  assign forwarded   = ahead7 || forwarded7;
  assign entry_valid = ahead7 ? write_entry[E_VALID] : entry7[E_VALID];
  assign entry_slot  = ahead7 ? write_entry[E_SLOT +: 3] : entry7[E_SLOT +: 3];
  assign gap_ok      = ahead7 ? gap_ok_ahead7 : gap_ok7;
  assign tag_differs = ahead7 ? tag_differs_ahead7 : tag_differs7;
  assign slot_ok     = route_valid[entry_slot];

  assign keep          = entry_valid && gap_ok && slot_ok;
  assign sent          = keep || best_valid;
  assign sent_slot     = keep ? entry_slot : (best_valid ? best_slot : 3'd0);
  assign collision     = entry_valid && gap_ok && tag_differs;
  assign corrected     = !forwarded && corrected7;
  assign uncorrectable = !forwarded && uncorrectable7;
  assign index         = index7;

  // WRITE-BACK
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      last_valid  <= 1'b0;
    end
    else begin
      write_valid <= ahead_valid;
      last_valid  <= write_valid;
    end
    write_index <= index7;
    write_entry <= {sent, tag7, stamp7, sent_slot};
    last_index  <= write_index;
    last_entry  <= write_entry;
  end

  // ASSERTIONS
  // Judged only once a reset has been seen, because the state is arbitrary
  // from a random start until the reset reaches the partition.
`ifndef SYNTHESIS
  logic reset_seen;

  initial
    reset_seen = 1'b0;

  always @(posedge clk)
    if (reset === 1'b1)
      reset_seen <= 1'b1;

  entry_known: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    ahead_valid |-> !$isunknown({entry_valid, entry_slot, gap_ok, tag_differs, slot_ok}));

  forward_clean: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    ahead_valid && forwarded |-> !corrected && !uncorrectable);

  forward_known: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    ahead_valid && ahead7 |-> !$isunknown(write_entry));
`endif

endmodule
