// Master congestion table and its averaging update from notifications.
module rtr_congestion
  import rtr_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 reset_early,        // synchronized pin reset, ahead of the tree
  input  logic                 scan_en,
  input  logic                 parts_ready,        // every partition has ended its table clear

  input  logic                 ntf_valid,
  output logic                 ntf_ready,
  input  logic [NTF_WIDTH-1:0] ntf_data,

  input  logic [2:0]           ewma_shift,
  output logic                 accepted,           // one pulse per notification taken
  output logic                 clear_busy,

  input  logic                 read_request,       // congestion read of one group
  input  logic [7:0]           read_group,
  output logic                 read_issue,
  output logic [63:0]          read_data,          // valid in the cycle after read_issue

  output logic                 update_valid,       // new byte for the replicas
  output logic [7:0]           update_group,
  output logic [2:0]           update_slot,
  output logic [7:0]           update_byte
);

  logic [7:0]         clear_address;

  // A notification reads its word one edge after it is taken and writes it
  // three edges later, so the macro is free for the averaging in between.
  logic               lookup_valid;                // read edge next
  logic [7:0]         lookup_sample;
  logic [2:0]         lookup_slot;
  logic [7:0]         lookup_group;

  logic               fetch_valid;                 // read data on the macro outputs
  logic [7:0]         fetch_sample;
  logic [2:0]         fetch_slot;
  logic [7:0]         fetch_group;

  logic               average_valid;               // averaging
  logic [7:0]         average_sample;
  logic [8:0]         average_biased;              // sample + 2^k - 1
  logic [2:0]         average_shift;
  logic [2:0]         average_slot;
  logic [7:0]         average_group;
  logic [7:0]         average_old;                 // byte of the slot before the update
  logic [31:0]        average_word;                // word before the update

  logic               write_valid;                 // write edge next
  logic               written;                     // the write stage holds a word written
  logic [2:0]         write_slot;
  logic [7:0]         write_group;
  logic [7:0]         write_byte;
  logic [31:0]        write_word;

  logic [31:0]        word_low;
  logic [31:0]        word_high;
  logic               forward;
  logic [7:0]         old_byte;
  logic [31:0]        word_old;
  logic [31:0]        word_new;
  logic [7:0]         average_new;
  logic signed [9:0]  difference;
  logic signed [9:0]  biased_difference;
  logic               rising;
  logic [7:0]         step;
  logic [7:0]         round_mask;

  logic               take;
  logic [1:0]         chip_enable;
  logic [1:0]         write_enable;
  logic [7:0]         address;
  logic               average_clk;
  logic               write_clk;

  // INPUT REGISTER
  // The pins load while ntf_ready is high, taken or not, which keeps ntf_valid
  // off the enable; lookup_valid marks a notification taken.
  assign take = ntf_valid && ntf_ready;

  always_ff @(posedge clk) begin
    if (ntf_ready) begin
      lookup_sample <= ntf_data[N_SAMPLE +: 8];
      lookup_slot   <= ntf_data[N_SLOT +: 3];
      lookup_group  <= ntf_data[N_GROUP +: 8];
    end
  end

  // Ready is low in the cycle after a notification is taken, and also while
  // one is in the fetch stage, because a notification taken then would read
  // at the edge of that one's write.
  always_ff @(posedge clk) begin
    ntf_ready <= !reset && !reset_early && !clear_busy && parts_ready && !read_request
              && !take && !fetch_valid;
  end

  // PIPELINE
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid  <= 1'b0;
      fetch_valid   <= 1'b0;
      average_valid <= 1'b0;
      write_valid   <= 1'b0;
      written       <= 1'b0;
    end
    else begin
      lookup_valid  <= take;
      fetch_valid   <= lookup_valid;
      average_valid <= fetch_valid;
      write_valid   <= average_valid;
      written       <= written || average_valid;
    end
  end

  assign accepted = lookup_valid;

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      fetch_sample <= lookup_sample;
      fetch_slot   <= lookup_slot;
      fetch_group  <= lookup_group;
    end
  end

  // The previous notification writes one edge after this one read, so its
  // word replaces the read where both name the same word.
  assign round_mask = 8'((9'd1 << ewma_shift) - 9'd1);
  assign forward    = written && write_slot[2] == fetch_slot[2] && write_group == fetch_group;
  assign word_old   = forward ? write_word : (fetch_slot[2] ? word_high : word_low);

  always_comb begin
    case (fetch_slot[1:0])
      2'd0:    old_byte = word_old[7:0];
      2'd1:    old_byte = word_old[15:8];
      2'd2:    old_byte = word_old[23:16];
      default: old_byte = word_old[31:24];
    endcase
  end

  rtr_clock_gate u_average_gate (
    .clk     (clk),
    .enable  (fetch_valid),
    .scan_en (scan_en),
    .gclk    (average_clk)
  );

  always_ff @(posedge average_clk) begin
    average_sample  <= fetch_sample;
    average_biased  <= {1'b0, fetch_sample} + {1'b0, round_mask};
    average_shift   <= ewma_shift;
    average_slot    <= fetch_slot;
    average_group   <= fetch_group;
    average_old     <= old_byte;
    average_word    <= word_old;
  end

  // AVERAGE
  // With d = sample - average, adding 2^k - 1 before the arithmetic shift
  // rounds a positive step up, and the shift alone rounds a negative step
  // down, so every nonzero difference moves the average by at least one.
  assign difference        = $signed({2'b00, average_sample}) - $signed({2'b00, average_old});
  assign biased_difference = $signed({1'b0, average_biased}) - $signed({2'b00, average_old});
  assign rising            = average_sample > average_old;
  assign step              = 8'((rising ? biased_difference : difference) >>> average_shift);
  assign average_new       = average_old + step;

  // Bytes are chosen by compare rather than by a variable part-select, which
  // some netlist writers render as an out-of-range select.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      word_new[8*b +: 8] = (average_slot[1:0] == 2'(b)) ? average_new : average_word[8*b +: 8];
    end
  end

  rtr_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (average_valid),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_slot  <= average_slot;
    write_group <= average_group;
    write_byte  <= average_new;
    write_word  <= word_new;
  end

  // CLEAR AFTER RESET
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_busy    <= 1'b1;
      clear_address <= 8'd0;
    end
    else if (clear_busy) begin
      clear_address <= clear_address + 8'd1;
      clear_busy    <= (clear_address != 8'hFF);
    end
  end

  // MACRO PORTS
  // Slots 0 to 3 live in the low macro and 4 to 7 in the high one. A
  // congestion read takes both at an edge that no notification uses.
  assign read_issue = read_request && !clear_busy
                   && !lookup_valid && !fetch_valid && !average_valid && !write_valid;

  always_comb begin
    chip_enable  = 2'b00;
    write_enable = 2'b00;
    address      = read_group;
    if (clear_busy) begin
      chip_enable  = 2'b11;
      write_enable = 2'b11;
      address      = clear_address;
    end
    else if (lookup_valid) begin
      chip_enable  = {lookup_slot[2], !lookup_slot[2]};
      address      = lookup_group;
    end
    else if (write_valid) begin
      chip_enable  = {write_slot[2], !write_slot[2]};
      write_enable = {write_slot[2], !write_slot[2]};
      address      = write_group;
    end
    else if (read_issue) begin
      chip_enable = 2'b11;
    end
  end

  rtr_ram_1rw_256x32 u_ram_low (
    .clk          (clk),
    .chip_enable  (chip_enable[0]),
    .write_enable (write_enable[0]),
    .address      (address),
    .write_data   (clear_busy ? 32'd0 : write_word),
    .read_data    (word_low)
  );

  rtr_ram_1rw_256x32 u_ram_high (
    .clk          (clk),
    .chip_enable  (chip_enable[1]),
    .write_enable (write_enable[1]),
    .address      (address),
    .write_data   (clear_busy ? 32'd0 : write_word),
    .read_data    (word_high)
  );

  assign read_data = {word_high, word_low};

  // UPDATE TO THE RING
  assign update_valid = write_valid;
  assign update_group = write_group;
  assign update_slot  = write_slot;
  assign update_byte  = write_byte;

  // CHECKS
`ifndef SYNTHESIS
  // Checks start in the cycle after the first reset edge, since the state
  // before it is arbitrary.
  logic reset_seen;
  logic checks_armed;

  initial begin
    reset_seen   = 1'b0;
    checks_armed = 1'b0;
  end

  always @(posedge clk) begin
    reset_seen   <= reset_seen || reset === 1'b1;
    checks_armed <= reset_seen;
  end

  one_access: assert property (@(posedge clk) disable iff (!checks_armed || reset !== 1'b0) !(lookup_valid && write_valid))
    else $error("congestion table: read and write of two notifications at one edge");
`endif

endmodule
