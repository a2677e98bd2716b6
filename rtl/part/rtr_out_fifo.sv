// Decision FIFO behind the output register, which sends one decision a cycle while allowed.
module rtr_out_fifo #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 96
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic                     push_valid,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     send_allowed,   // the tile can take a decision at the next edge
  output logic                     out_valid,
  output logic [WIDTH-1:0]         out_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER = $clog2(DEPTH);
  localparam int COUNT   = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [POINTER-1:0]          read_pointer;
  logic [POINTER-1:0]          write_pointer;

  logic empty;
  logic from_fifo;
  logic bypass;
  logic fifo_push;
  logic send;

  // CONTROL
  // Every cycle of out_valid is a decision taken, so the output register is
  // loaded afresh at each edge and never holds.
  assign empty     = count == '0;
  assign from_fifo = send_allowed && !empty;
  assign bypass    = send_allowed && empty && push_valid;
  assign fifo_push = push_valid && !bypass;
  assign send      = from_fifo || bypass;

  function automatic logic [POINTER-1:0] next_pointer(logic [POINTER-1:0] pointer);
    return pointer == POINTER'(DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid     <= 1'b0;
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end
    else begin
      out_valid <= send;
      if (from_fifo)
        read_pointer <= next_pointer(read_pointer);
      if (fifo_push)
        write_pointer <= next_pointer(write_pointer);
      count <= count + COUNT'(fifo_push) - COUNT'(from_fifo);
    end
  end

  // ENTRIES
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] stored;

    rtr_clock_gate u_gate (
      .clk     (clk),
      .enable  (fifo_push && write_pointer == POINTER'(e)),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock)
      stored <= push_data;

    assign entry[e] = stored;
  end

  // OUTPUT REGISTER
  logic out_clock;

  rtr_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (send),
    .scan_en (scan_en),
    .gclk    (out_clock)
  );

  always_ff @(posedge out_clock)
    out_data <= from_fifo ? entry[read_pointer] : push_data;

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

  no_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    fifo_push |-> count != COUNT'(DEPTH));
`endif

endmodule
