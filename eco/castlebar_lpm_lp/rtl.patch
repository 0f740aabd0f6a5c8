--- a/rtl/lpm_tile_entries.sv
+++ b/rtl/lpm_tile_entries.sv
@@ -23,6 +23,19 @@
 
   assign write = update_write & ~reset;
 
+  // store clock
+  // Every entry's gates need a write or a reset to open, so a gate ahead of them
+  // passes the clock only in those cycles, and their clock pins stay still in
+  // the others.
+  logic store_clk;
+
+  lpm_clock_gate u_store_gate (
+    .clk         (clk),
+    .enable      (update_write | reset),
+    .test_enable (scan_en),
+    .gated_clk   (store_clk)
+  );
+
   for (genvar entry = 0; entry < ENTRIES; entry++) begin : store
     logic        selected;
     logic        value_enable;
@@ -42,21 +55,21 @@
     assign valid_enable = (selected & (update_field == FIELD_CONTROL)) | reset;
 
     lpm_clock_gate u_value_gate (
-      .clk         (clk),
+      .clk         (store_clk),
       .enable      (value_enable),
       .test_enable (scan_en),
       .gated_clk   (value_clk)
     );
 
     lpm_clock_gate u_mask_gate (
-      .clk         (clk),
+      .clk         (store_clk),
       .enable      (mask_enable),
       .test_enable (scan_en),
       .gated_clk   (mask_clk)
     );
 
     lpm_clock_gate u_valid_gate (
-      .clk         (clk),
+      .clk         (store_clk),
       .enable      (valid_enable),
       .test_enable (scan_en),
       .gated_clk   (valid_clk)
