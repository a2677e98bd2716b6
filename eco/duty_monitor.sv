// Enable duty and clock edges of each SRAM port, counted against the tile clock.
module eco1_duty_counter #(
  parameter int WINDOW = 2000                   // the workload test's window of sustained traffic
) (
  input logic port_clock,
  input logic port_enable
);

  longint unsigned cycles;
  longint unsigned high;
  longint unsigned unknown;
  longint unsigned edges;
  longint unsigned window_cycles;
  longint unsigned window_high;
  longint unsigned high_so_far [$];             // high after each of the last WINDOW + 1 edges
  logic            traffic;

  initial begin
    cycles        = 0;
    high          = 0;
    unknown       = 0;
    edges         = 0;
    window_cycles = 0;
    window_high   = 0;
    traffic       = 1'b0;
  end

  // The enable is sampled at the tile clock's edge, before that edge's updates.
  always @(posedge rtr_tile_tb.clk) begin
    cycles <= cycles + 1;
    if (port_enable === 1'b1)
      high <= high + 1;
    else if (port_enable !== 1'b0)
      unknown <= unknown + 1;
  end

  always @(posedge port_clock)
    edges <= edges + 1;

  // SUSTAINED WINDOW
  // The workload test stops its generators right after the rising edge that ends its window, so the window is
  // the last WINDOW edges seen at the first falling edge with the generators off. Read at the falling edge,
  // both counts have settled.
  always @(negedge rtr_tile_tb.clk) begin
    high_so_far.push_back(high);
    if (high_so_far.size() > WINDOW + 1)
      void'(high_so_far.pop_front());
    if (rtr_tile_tb.env.generator_on[0])
      traffic = 1'b1;
    else if (traffic && window_cycles == 0 && high_so_far.size() == WINDOW + 1) begin
      window_cycles = WINDOW;
      window_high   = high_so_far[WINDOW] - high_so_far[0];
    end
  end

  final
    $display("DUTY %m %0d %0d %0d %0d %0d %0d", cycles, high, unknown, edges, window_cycles, window_high);

endmodule

// BINDS
bind fakeregfile_128x64 eco1_duty_counter u_duty_read   (.port_clock (rclk), .port_enable (ren_in));
bind fakeregfile_128x64 eco1_duty_counter u_duty_write  (.port_clock (wclk), .port_enable (wen_in));
bind fakeram_256x64     eco1_duty_counter u_duty_enable (.port_clock (clk),  .port_enable (ce_in));
bind fakeram_256x64     eco1_duty_counter u_duty_write  (.port_clock (clk),  .port_enable (we_in));
bind fakeram7_256x32    eco1_duty_counter u_duty_enable (.port_clock (clk),  .port_enable (ce_in));
bind fakeram7_256x32    eco1_duty_counter u_duty_write  (.port_clock (clk),  .port_enable (we_in));
