--- a/rtl/lpm_counters.sv
+++ b/rtl/lpm_counters.sv
@@ -109,6 +109,7 @@
     logic        forward3;
     logic [31:0] read_count;
     logic [31:0] base_count;
+    logic        base_full;
     logic [31:0] next_count;
     logic        history1_valid;
     logic        history2_valid;
@@ -175,7 +176,7 @@
       end
     end
 
-    // increment or replace
+    // saturating increment or replace
     assign stage2_writes = stage2_valid & (~stage2_access | access_write);
 
     always_comb begin
@@ -190,9 +191,23 @@
       end
     end
 
+    // All ones is detected on each source and selected beside the count, so
+    // that saturation adds one gate after the increment and none before it.
+    always_comb begin
+      if (forward1) begin
+        base_full = &history1_count;
+      end else if (forward2) begin
+        base_full = &history2_count;
+      end else if (forward3) begin
+        base_full = &history3_count;
+      end else begin
+        base_full = &read_count;
+      end
+    end
+
     always_comb begin
       if (!stage2_access) begin
-        next_count = base_count + 32'd1;
+        next_count = (base_count + 32'd1) | {32{base_full}};
       end else if (access_write) begin
         next_count = access_data;
       end else begin
