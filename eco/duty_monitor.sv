// Enable duty and clock edges of each SRAM port, counted against the tile clock.
module eco1_duty_counter (
  input logic port_clock,
  input logic port_enable
);

  longint unsigned cycles;
  longint unsigned high;
  longint unsigned unknown;
  longint unsigned edges;

  initial begin
    cycles  = 0;
    high    = 0;
    unknown = 0;
    edges   = 0;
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

  final
    $display("DUTY %m %0d %0d %0d %0d", cycles, high, unknown, edges);

endmodule

// BINDS
bind fakeregfile_128x64 eco1_duty_counter u_duty_read   (.port_clock (rclk), .port_enable (ren_in));
bind fakeregfile_128x64 eco1_duty_counter u_duty_write  (.port_clock (wclk), .port_enable (wen_in));
bind fakeram_256x64     eco1_duty_counter u_duty_enable (.port_clock (clk),  .port_enable (ce_in));
bind fakeram_256x64     eco1_duty_counter u_duty_write  (.port_clock (clk),  .port_enable (we_in));
bind fakeram7_256x32    eco1_duty_counter u_duty_enable (.port_clock (clk),  .port_enable (ce_in));
bind fakeram7_256x32    eco1_duty_counter u_duty_write  (.port_clock (clk),  .port_enable (we_in));
