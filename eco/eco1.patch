diff --git a/lib/rtr_ram_1r1w_128x64.sv b/lib/rtr_ram_1r1w_128x64.sv
index dc2eb58..bbfb318 100644
--- a/lib/rtr_ram_1r1w_128x64.sv
+++ b/lib/rtr_ram_1r1w_128x64.sv
@@ -1,6 +1,10 @@
 // Two-port 128x64 register file, one read and one masked write port.
-module rtr_ram_1r1w_128x64 (
+module rtr_ram_1r1w_128x64 #(
+  parameter bit GATE_READ  = 1'b0,          // read clock gated by read_enable
+  parameter bit GATE_WRITE = 1'b0           // write clock gated by write_enable
+) (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        read_enable,
   input  logic [6:0]  read_address,
   output logic [63:0] read_data,
@@ -10,12 +14,32 @@ module rtr_ram_1r1w_128x64 (
   input  logic [63:0] write_mask
 );
 
+  logic read_clock;
+  logic write_clock;
+
+  // CLOCK GATES
+  // A gate that its parameter leaves out is held open, and synthesis turns an
+  // open gate into a wire, so the pin then takes clk as before.
+  rtr_sram_clock_gate u_read_gate (
+    .clk     (clk),
+    .enable  (read_enable || !GATE_READ),
+    .scan_en (scan_en),
+    .gclk    (read_clock)
+  );
+
+  rtr_sram_clock_gate u_write_gate (
+    .clk     (clk),
+    .enable  (write_enable || !GATE_WRITE),
+    .scan_en (scan_en),
+    .gclk    (write_clock)
+  );
+
   fakeregfile_128x64 u_macro (
-    .rclk      (clk),
+    .rclk      (read_clock),
     .ren_in    (read_enable),
     .raddr_in  (read_address),
     .rdata_out (read_data),
-    .wclk      (clk),
+    .wclk      (write_clock),
     .wen_in    (write_enable),
     .waddr_in  (write_address),
     .wdata_in  (write_data),
diff --git a/lib/rtr_ram_1rw_256x32.sv b/lib/rtr_ram_1rw_256x32.sv
index eacad8f..031e3b3 100644
--- a/lib/rtr_ram_1rw_256x32.sv
+++ b/lib/rtr_ram_1rw_256x32.sv
@@ -1,6 +1,7 @@
 // Single-port 256 x 32 SRAM wrapper around the kit macro.
 module rtr_ram_1rw_256x32 (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        chip_enable,
   input  logic        write_enable,
   input  logic [7:0]  address,
@@ -8,8 +9,17 @@ module rtr_ram_1rw_256x32 (
   output logic [31:0] read_data
 );
 
-  fakeram7_256x32 u_macro (
+  logic macro_clock;
+
+  rtr_sram_clock_gate u_clock_gate (
     .clk     (clk),
+    .enable  (chip_enable),
+    .scan_en (scan_en),
+    .gclk    (macro_clock)
+  );
+
+  fakeram7_256x32 u_macro (
+    .clk     (macro_clock),
     .ce_in   (chip_enable),
     .we_in   (write_enable),
     .addr_in (address),
diff --git b/lib/rtr_sram_clock_gate.sv b/lib/rtr_sram_clock_gate.sv
new file mode 100644
index 0000000..d6881a5
--- /dev/null
+++ b/lib/rtr_sram_clock_gate.sv
@@ -0,0 +1,16 @@
+// Clock gate of an SRAM clock pin, as strong as the macro's own clock buffer.
+module rtr_sram_clock_gate (
+  input  logic clk,
+  input  logic enable,
+  input  logic scan_en,
+  output logic gclk
+);
+
+  ICGx8DC_ASAP7_75t_R u_icg (
+    .CLK  (clk),
+    .ENA  (enable),
+    .SE   (scan_en),
+    .GCLK (gclk)
+  );
+
+endmodule
diff --git a/part/rtr_flowlet_pipe.sv b/part/rtr_flowlet_pipe.sv
index c42c87d..be46573 100644
--- a/part/rtr_flowlet_pipe.sv
+++ b/part/rtr_flowlet_pipe.sv
@@ -4,6 +4,7 @@ module rtr_flowlet_pipe
 (
   input  logic                   clk,
   input  logic                   reset,
+  input  logic                   scan_en,
   input  logic                   ahead_valid,      // stage 7 holds a descriptor
 
   // Lookup, combinational in stage 3
@@ -56,6 +57,7 @@ module rtr_flowlet_pipe
 
   rtr_flowlet_table u_table (
     .clk          (clk),
+    .scan_en      (scan_en),
     .read_enable  (lookup_valid),
     .read_index   (lookup_index),
     .read_word    (table_word),
diff --git a/part/rtr_flowlet_table.sv b/part/rtr_flowlet_table.sv
index bf2cc86..1d13be6 100644
--- a/part/rtr_flowlet_table.sv
+++ b/part/rtr_flowlet_table.sv
@@ -3,6 +3,7 @@ module rtr_flowlet_table
   import rtr_pkg::*;
 (
   input  logic                   clk,
+  input  logic                   scan_en,
   input  logic                   read_enable,
   input  logic [INDEX_WIDTH-1:0] read_index,
   output logic [ENTRY_WIDTH-1:0] read_word,      // valid in the cycle after the read edge
@@ -29,8 +30,12 @@ module rtr_flowlet_table
     assign bank_read  = read_enable && read_index[9:7] == 3'(b);
     assign bank_write = clear || (write_enable && write_index[9:7] == 3'(b));
 
-    rtr_ram_1r1w_128x64 u_ram (
+    rtr_ram_1r1w_128x64 #(
+      .GATE_READ     (1'b1),
+      .GATE_WRITE    (1'b1)
+    ) u_ram (
       .clk           (clk),
+      .scan_en       (scan_en),
       .read_enable   (bank_read),
       .read_address  (read_index[6:0]),
       .read_data     (bank_data[b]),
diff --git a/part/rtr_part.sv b/part/rtr_part.sv
index ab158bc..d200f4a 100644
--- a/part/rtr_part.sv
+++ b/part/rtr_part.sv
@@ -191,6 +191,7 @@ module rtr_part
 
   rtr_path_select u_path_select (
     .clk             (clk),
+    .scan_en         (scan_en),
     .lookup_valid    (valid[2]),
     .lookup_group    (fields2.group),
     .lookup_rotation (hash2[ROT_LSB +: 4]),
@@ -235,6 +236,7 @@ module rtr_part
   rtr_flowlet_pipe u_flowlet_pipe (
     .clk           (clk),
     .reset         (reset),
+    .scan_en       (scan_en),
     .ahead_valid   (valid[7]),
     .lookup_valid  (valid[2]),
     .lookup_index  (hash2[INDEX_WIDTH-1:0]),
diff --git a/part/rtr_path_select.sv b/part/rtr_path_select.sv
index e29ae7b..bffc730 100644
--- a/part/rtr_path_select.sv
+++ b/part/rtr_path_select.sv
@@ -3,6 +3,7 @@ module rtr_path_select
   import rtr_pkg::*;
 (
   input  logic                  clk,
+  input  logic                  scan_en,
 
   // Lookup, combinational in stage 3
   input  logic                  lookup_valid,
@@ -81,8 +82,12 @@ module rtr_path_select
     assign replica_read  = lookup_valid && lookup_group[7] == 1'(m);
     assign replica_store = clear || (replica_update && replica_group[7] == 1'(m));
 
-    rtr_ram_1r1w_128x64 u_ram (
+    rtr_ram_1r1w_128x64 #(
+      .GATE_READ     (1'b1),
+      .GATE_WRITE    (1'b1)
+    ) u_ram (
       .clk           (clk),
+      .scan_en       (scan_en),
       .read_enable   (replica_read),
       .read_address  (lookup_group[6:0]),
       .read_data     (replica_data[m]),
diff --git a/tile/rtr_congestion.sv b/tile/rtr_congestion.sv
index 8d454d2..f5bd514 100644
--- a/tile/rtr_congestion.sv
+++ b/tile/rtr_congestion.sv
@@ -233,6 +233,7 @@ module rtr_congestion
 
   rtr_ram_1rw_256x32 u_ram_low (
     .clk          (clk),
+    .scan_en      (scan_en),
     .chip_enable  (chip_enable[0]),
     .write_enable (write_enable[0]),
     .address      (address),
@@ -242,6 +243,7 @@ module rtr_congestion
 
   rtr_ram_1rw_256x32 u_ram_high (
     .clk          (clk),
+    .scan_en      (scan_en),
     .chip_enable  (chip_enable[1]),
     .write_enable (write_enable[1]),
     .address      (address),
