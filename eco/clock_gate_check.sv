// Edges and levels at every register clock gate, checked against the tile clock.
package rtr_clock_gate_check_pkg;

  realtime         clock_rise = -1.0;           // last rising edge of clk
  int unsigned     gates;
  longint unsigned rises_checked;
  int unsigned     edge_failures;
  int unsigned     level_failures;

endpackage

module rtr_clock_gate_check (
  input logic gate_clock,                       // CLK pin of the cell
  input logic gated_clock                       // GCLK pin of the cell
);

  import rtr_clock_gate_check_pkg::*;

  realtime gated_rise;                          // last rise of GCLK in this high phase of clk
  logic    rose;

  initial begin
    gates++;
    gated_rise = -1.0;
    rose       = 1'b0;
  end

  // GCLK RISES
  // A rise caused by clk's rising edge sees clk already high, whichever process runs first, so only a rise
  // in the high phase waits for clk's falling edge to be compared with the time of clk's rise.
  always @(posedge gated_clock) begin
    if (rtr_tile_tb.clk !== 1'b1) begin
      edge_failures++;
      $error("%m: rising edge of GCLK while clk is low");
    end else begin
      rose       = 1'b1;
      gated_rise = $realtime;
    end
    if (gate_clock !== 1'b1) begin
      level_failures++;
      $error("%m: GCLK rises while the CLK pin is low");
    end
  end

  // CLK FALLING EDGE
  // The level is read 1 ps after the edge, once every zero-delay update of the edge has settled.
  always @(negedge rtr_tile_tb.clk) begin
    if (rose) begin
      rises_checked++;
      if (gated_rise != clock_rise) begin
        edge_failures++;
        $error("%m: rising edge of GCLK without a rising edge of clk");
      end
    end
    rose = 1'b0;
    #1ps;
    if (gated_clock !== 1'b0) begin
      level_failures++;
      $error("%m: GCLK high while clk is low");
    end
  end

  // CLK PIN FALLING EDGE
  always @(negedge gate_clock) begin
    #1ps;
    if (gated_clock !== 1'b0) begin
      level_failures++;
      $error("%m: GCLK high while the CLK pin is low");
    end
  end

endmodule

// The totals at the end of a run. A bind that finds another number of gates than the design holds fails the
// run, so that a renamed cell cannot leave its gates unchecked.
module rtr_clock_gate_census #(
  parameter int GATES = 123                     // 43 in the tile, 20 in each partition
);

  import rtr_clock_gate_check_pkg::*;

  always @(posedge rtr_tile_tb.clk)
    clock_rise = $realtime;

  final begin
    $display("Register clock gate checks: %0d gates, %0d rises of GCLK judged, %0d edge and %0d level failures",
             gates, rises_checked, edge_failures, level_failures);
    if (gates != GATES)
      $error("register clock gate checks found %0d gates, where the design has %0d", gates, GATES);
    if (rises_checked == 0)
      $error("register clock gate checks judged no rise of GCLK");
    if (edge_failures != 0 || level_failures != 0 || gates != GATES || rises_checked == 0)
      $display("BENCH FAIL");
  end

endmodule

// BINDS
// Every register gate of the tile runs on clk. The time base's registers on tbase_clk are not gated.
bind ICGx1_ASAP7_75t_R rtr_clock_gate_check u_clock_gate_check (.gate_clock (CLK), .gated_clock (GCLK));
bind rtr_tile_tb       rtr_clock_gate_census u_clock_gate_census ();
