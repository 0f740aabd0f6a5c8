--- a/rtl/castlebar_lpm.sv
+++ b/rtl/castlebar_lpm.sv
@@ -26,7 +26,7 @@
   output logic [17:0] scan_out
 );
 
-  localparam int TILE_ENTRIES = 64;
+  localparam int TILE_ENTRIES = 48;
 
   // resets
   logic         core_rst_n;
--- a/rtl/lpm_tile.sv
+++ b/rtl/lpm_tile.sv
@@ -1,5 +1,5 @@
 module lpm_tile #(
-  parameter int ENTRIES = 64
+  parameter int ENTRIES = 48
 ) (
   input  logic        clk,
   input  logic        rst_n,
