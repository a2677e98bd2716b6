// Decision FIFO with the output register at the partition boundary and an empty bypass.
module rtr_out_fifo #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 96
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       push_valid,
  input  logic [WIDTH-1:0]           push_data,
  output logic                       out_valid,
  output logic [WIDTH-1:0]           out_data,
  input  logic                       out_ready,
  output logic [$clog2(DEPTH+2)-1:0] occupancy    // FIFO entries and output register
);

  localparam int POINTER = $clog2(DEPTH);
  localparam int COUNT   = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [POINTER-1:0]          read_pointer;
  logic [POINTER-1:0]          write_pointer;
  logic [COUNT-1:0]            count;

  logic pop;
  logic out_free;
  logic from_fifo;
  logic bypass;
  logic fifo_push;
  logic out_load;

  // CONTROL
  assign pop       = out_valid && out_ready;
  assign out_free  = !out_valid || pop;
  assign from_fifo = out_free && count != '0;
  assign bypass    = out_free && count == '0 && push_valid;
  assign fifo_push = push_valid && !bypass;
  assign out_load  = from_fifo || bypass;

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
      out_valid <= out_load || (out_valid && !pop);
      if (from_fifo)
        read_pointer <= next_pointer(read_pointer);
      if (fifo_push)
        write_pointer <= next_pointer(write_pointer);
      count <= count + COUNT'(fifo_push) - COUNT'(from_fifo);
    end
  end

  assign occupancy = ($clog2(DEPTH+2))'(count) + ($clog2(DEPTH+2))'(out_valid);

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
    .enable  (out_load),
    .scan_en (scan_en),
    .gclk    (out_clock)
  );

  always_ff @(posedge out_clock)
    out_data <= from_fifo ? entry[read_pointer] : push_data;

  // ASSERTIONS
  no_overflow: assert property (@(posedge clk) disable iff (reset)
    fifo_push |-> count != COUNT'(DEPTH));

endmodule
