diff --git a/part/rtr_flowlet_pipe.sv b/part/rtr_flowlet_pipe.sv
--- a/part/rtr_flowlet_pipe.sv
+++ b/part/rtr_flowlet_pipe.sv
@@ -12,9 +12,9 @@
   input  logic [INDEX_WIDTH-1:0] lookup_index,
   input  logic [TAG_WIDTH-1:0]   lookup_tag,
   input  logic [STAMP_WIDTH-1:0] lookup_stamp,
+  input  logic [15:0]            lookup_threshold, // of the FLOWLET value that gave the stamp
 
   // Configuration and table clear
-  input  logic [15:0]            threshold,
   input  logic [63:0]            inject_mask,
   output logic                   inject_used,
   input  logic                   clear,
@@ -71,14 +71,19 @@
   assign inject_used = write_valid;
 
   // STAGE 3
+  // The threshold travels with the stamp, so that a descriptor compares its
+  // gaps with the threshold of the FLOWLET value whose resolution gave its
+  // stamp.
   logic [INDEX_WIDTH-1:0] index3;
   logic [TAG_WIDTH-1:0]   tag3;
   logic [STAMP_WIDTH-1:0] stamp3;
+  logic [15:0]            threshold3;
 
   always_ff @(posedge clk) begin
-    index3 <= lookup_index;
-    tag3   <= lookup_tag;
-    stamp3 <= lookup_stamp;
+    index3     <= lookup_index;
+    tag3       <= lookup_tag;
+    stamp3     <= lookup_stamp;
+    threshold3 <= lookup_threshold;
   end
 
   // STAGE 4
@@ -91,6 +96,7 @@
   logic [INDEX_WIDTH-1:0] index4;
   logic [TAG_WIDTH-1:0]   tag4;
   logic [STAMP_WIDTH-1:0] stamp4;
+  logic [15:0]            threshold4;
 
   assign hit4_write = write_valid && write_index == index3;
   assign hit4_last  = last_valid && last_index == index3;
@@ -106,6 +112,7 @@
     index4     <= index3;
     tag4       <= tag3;
     stamp4     <= stamp3;
+    threshold4 <= threshold3;
   end
 
   // STAGE 5
@@ -122,6 +129,7 @@
   logic [INDEX_WIDTH-1:0] index5;
   logic [TAG_WIDTH-1:0]   tag5;
   logic [STAMP_WIDTH-1:0] stamp5;
+  logic [15:0]            threshold5;
 
   rtr_secded_dec u_dec (
     .word          (word4),
@@ -152,6 +160,7 @@
     index5         <= index4;
     tag5           <= tag4;
     stamp5         <= stamp4;
+    threshold5     <= threshold4;
   end
 
   // STAGE 6
@@ -163,6 +172,7 @@
   logic [INDEX_WIDTH-1:0] index6;
   logic [TAG_WIDTH-1:0]   tag6;
   logic [STAMP_WIDTH-1:0] stamp6;
+  logic [15:0]            threshold6;
   logic [STAMP_WIDTH-1:0] gap6;              // to the stamp of entry6
   logic [STAMP_WIDTH-1:0] gap_ahead6;        // to the stamp of the descriptor one ahead
 
@@ -176,6 +186,7 @@
     index6         <= index5;
     tag6           <= tag5;
     stamp6         <= stamp5;
+    threshold6     <= threshold5;
     gap6           <= stamp5 - (hit6 ? write_entry[E_STAMP +: STAMP_WIDTH] : entry5[E_STAMP +: STAMP_WIDTH]);
     gap_ahead6     <= stamp5 - stamp6;
   end
@@ -216,8 +227,8 @@
     tag7               <= tag6;
     stamp7             <= stamp6;
     ahead7             <= ahead_valid && index7 == index6;
-    gap_ok7            <= (hit7 ? gap_write6 : gap6) <= threshold;
-    gap_ok_ahead7      <= gap_ahead6 <= threshold;
+    gap_ok7            <= (hit7 ? gap_write6 : gap6) <= threshold6;
+    gap_ok_ahead7      <= gap_ahead6 <= threshold6;
     tag_differs7       <= carried7[E_TAG +: TAG_WIDTH] != tag6;
     tag_differs_ahead7 <= tag7 != tag6;
   end
diff --git a/part/rtr_part.sv b/part/rtr_part.sv
--- a/part/rtr_part.sv
+++ b/part/rtr_part.sv
@@ -234,30 +234,30 @@
   logic                   uncorrectable;
 
   rtr_flowlet_pipe u_flowlet_pipe (
-    .clk           (clk),
-    .reset         (reset),
-    .scan_en       (scan_en),
-    .ahead_valid   (valid[7]),
-    .lookup_valid  (valid[2]),
-    .lookup_index  (hash2[INDEX_WIDTH-1:0]),
-    .lookup_tag    (hash2[INDEX_WIDTH +: TAG_WIDTH]),
-    .lookup_stamp  (stamp2),
-    .threshold     (threshold),
-    .inject_mask   (inject_mask),
-    .inject_used   (inject_used),
-    .clear         (clear_busy),
-    .clear_row     (clear_row[6:0]),
-    .best_valid    (best_valid),
-    .best_slot     (best_slot),
-    .route_valid   (route_valid7),
-    .index         (index7),
-    .entry_slot    (entry_slot),
-    .keep          (keep),
-    .sent          (sent),
-    .sent_slot     (sent_slot),
-    .collision     (collision),
-    .corrected     (corrected),
-    .uncorrectable (uncorrectable)
+    .clk              (clk),
+    .reset            (reset),
+    .scan_en          (scan_en),
+    .ahead_valid      (valid[7]),
+    .lookup_valid     (valid[2]),
+    .lookup_index     (hash2[INDEX_WIDTH-1:0]),
+    .lookup_tag       (hash2[INDEX_WIDTH +: TAG_WIDTH]),
+    .lookup_stamp     (stamp2),
+    .lookup_threshold (threshold),
+    .inject_mask      (inject_mask),
+    .inject_used      (inject_used),
+    .clear            (clear_busy),
+    .clear_row        (clear_row[6:0]),
+    .best_valid       (best_valid),
+    .best_slot        (best_slot),
+    .route_valid      (route_valid7),
+    .index            (index7),
+    .entry_slot       (entry_slot),
+    .keep             (keep),
+    .sent             (sent),
+    .sent_slot        (sent_slot),
+    .collision        (collision),
+    .corrected        (corrected),
+    .uncorrectable    (uncorrectable)
   );
 
   // STAGE 8 DECISION
