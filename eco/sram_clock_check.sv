// Clock edges at every SRAM clock pin, checked against the tile clock and the port's enable.
package rtr_sram_clock_check_pkg;

  int unsigned     gated_pins;
  int unsigned     free_pins;
  longint unsigned cycles_checked;
  longint unsigned cycles_enabled;
  int unsigned     failures;

endpackage

module rtr_sram_clock_check #(
  parameter bit GATED = 1'b1                    // the pin's clock is gated by pin_enable
) (
  input logic pin_clock,
  input logic pin_enable
);

  import rtr_sram_clock_check_pkg::*;

  realtime clock_rise;                          // last rising edge of the tile clock
  realtime pin_rise;                            // last rising edge of the pin in this high phase
  logic    rose;
  logic    judged;                              // functional mode, enable known
  logic    enabled;

  initial begin
    if (GATED)
      gated_pins++;
    else
      free_pins++;
    clock_rise = -1.0;
    pin_rise   = -1.0;
    rose       = 1'b0;
    judged     = 1'b0;
    enabled    = 1'b0;
  end

  // CYCLE START
  // The enable is read before this edge's updates, as the gate's latch holds it.
  always @(posedge rtr_tile_tb.clk) begin
    clock_rise = $realtime;
    enabled    = pin_enable === 1'b1;
    judged     = GATED && rtr_tile_tb.scan_en === 1'b0 && (pin_enable === 1'b0 || pin_enable === 1'b1);
  end

  // PIN EDGES
  always @(posedge pin_clock)
    if (rtr_tile_tb.clk !== 1'b1) begin
      failures++;
      $error("%m: rising edge of the SRAM clock while clk is low");
    end else begin
      rose     = 1'b1;
      pin_rise = $realtime;
    end

  // CYCLE END
  // Judged at the falling edge of clk, once the high phase is over and every edge of it has been seen.
  always @(negedge rtr_tile_tb.clk) begin
    if (rose && pin_rise != clock_rise) begin
      failures++;
      $error("%m: rising edge of the SRAM clock without a rising edge of clk");
    end
    if (judged && rose && !enabled) begin
      failures++;
      $error("%m: SRAM clock edge in a cycle with the port's enable low");
    end
    if (judged && !rose && enabled) begin
      failures++;
      $error("%m: no SRAM clock edge in a cycle with the port's enable high");
    end
    if (judged) begin
      cycles_checked++;
      if (enabled)
        cycles_enabled++;
    end
    rose   = 1'b0;
    judged = 1'b0;
  end

endmodule

// The totals at the end of a run. A bind that finds fewer pins than the ECO gates fails the run, so that a
// renamed macro cannot leave its clocks unchecked.
module rtr_sram_clock_census #(
  parameter int GATED_PINS = 82,                // 20 in each partition, 2 at the master table
  parameter int FREE_PINS  = 8                  // the route RAMs
);

  import rtr_sram_clock_check_pkg::*;

  final begin
    $display("SRAM clock checks: %0d gated and %0d ungated pins, %0d cycles judged, %0d with the enable high, %0d failures",
             gated_pins, free_pins, cycles_checked, cycles_enabled, failures);
    if (gated_pins != GATED_PINS || free_pins != FREE_PINS)
      $error("SRAM clock checks found %0d gated and %0d ungated pins, where the design has %0d and %0d",
             gated_pins, free_pins, GATED_PINS, FREE_PINS);
    if (cycles_enabled == 0)
      $error("SRAM clock checks judged no cycle with an enable high");
    if (failures != 0 || gated_pins != GATED_PINS || free_pins != FREE_PINS || cycles_enabled == 0)
      $display("BENCH FAIL");
  end

endmodule

// BINDS
bind fakeregfile_128x64 rtr_sram_clock_check u_read_clock_check  (.pin_clock (rclk), .pin_enable (ren_in));
bind fakeregfile_128x64 rtr_sram_clock_check u_write_clock_check (.pin_clock (wclk), .pin_enable (wen_in));
bind fakeram7_256x32    rtr_sram_clock_check u_clock_check       (.pin_clock (clk),  .pin_enable (ce_in));
bind fakeram_256x64     rtr_sram_clock_check #(.GATED (1'b0)) u_clock_check (.pin_clock (clk), .pin_enable (ce_in));
bind rtr_tile_tb        rtr_sram_clock_census u_sram_clock_census ();
