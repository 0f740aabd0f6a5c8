--- a/tb/lpm_tb.sv
+++ b/tb/lpm_tb.sv
@@ -170,6 +170,7 @@
   int          counter_span [INDEXES];
   bit          counter_known [INDEXES];
   int          tile_entries = ENTRIES;
+  int          last_entry = ENTRIES - 1;
   logic [31:0] ecc_corrected = '0;
   logic [31:0] ecc_uncorrected = '0;
   logic [8:0]  ecc_last_index = '0;
@@ -886,6 +887,7 @@
       fail($sformatf("ENTRIES reads %0d", entries_read));
     end
     tile_entries = int'(entries_read);
+    last_entry = tile_entries - 1;
   endtask
 
   // in-bench table: prefixes in both banks, priority cases and an invalid entry that would match
@@ -924,11 +926,11 @@
     add_entry(0, 0, 32'h0B00_0000, 32'hFF00_0000, 1'b0, 1'b0);
     add_entry(1, 36, 32'h0B0B_0000, 32'hFFFF_0000, 1'b1, 1'b1);
     add_entry(2, 33, 32'h3050_7090, 32'hF0F0_F0F0, 1'b1, 1'b1);
-    add_entry(3, 63, 32'hC0A8_0000, 32'hFFFF_0000, 1'b1, 1'b1);
+    add_entry(3, last_entry, 32'hC0A8_0000, 32'hFFFF_0000, 1'b1, 1'b1);
     add_entry(4, 0, 32'hAC10_0000, 32'hFFF0_0000, 1'b1, 1'b1);
     add_entry(5, 17, 32'h0808_0808, 32'hFFFF_FFFF, 1'b1, 1'b1);
     add_entry(6, 40, 32'hAC10_0500, 32'hFFFF_FF00, 1'b1, 1'b0);
-    add_entry(7, 63, 32'h0000_0000, 32'h0000_0000, 1'b1, 1'b1);
+    add_entry(7, last_entry, 32'h0000_0000, 32'h0000_0000, 1'b1, 1'b1);
   endfunction
 
   function automatic void bank0_pool();
@@ -987,7 +989,7 @@
     int    setup_lines;
     int    stim_lines;
     int    final_lines;
-    folder = {"build/castlebar_lpm_eco1/src/tests/cases/", name, "/"};
+    folder = {"build/castlebar_lpm_48/src/tests/cases/", name, "/"};
     $readmemh({folder, "counts.hex"}, vector_counts);
     if ($isunknown({vector_counts[0], vector_counts[1], vector_counts[2]})) fail({"unreadable ", folder, "counts.hex"});
     setup_lines = int'(vector_counts[0]);
@@ -1303,12 +1305,13 @@
     int          worst;
     logic [31:0] data;
     bit          waiting_done;
-    int          bank1 [3] = '{301, 400, 511};
+    int          bank1 [3];
 
+    bank1 = '{301, 400, 7 * ENTRIES + last_entry};
     standard_table();
     load_table();
     foreach (bank1[position]) begin
-      if (bank1[position] != 511) begin
+      if (bank1[position] != 7 * ENTRIES + last_entry) begin
         set_nexthop(bank1[position], {$urandom, $urandom});
         set_counter(bank1[position], $urandom);
       end
@@ -1385,7 +1388,7 @@
     wait_cycles(30);
 
     // single entries while keys hit them
-    set_entry(3, 63, 32'hC0A9_0000, 32'hFFFF_0000, 1'b1);
+    set_entry(3, last_entry, 32'hC0A9_0000, 32'hFFFF_0000, 1'b1);
     set_entry(0, 2, 32'h0A02_0000, 32'hFFFF_0000, 1'b1);
     set_entry(0, 5, 32'h0600_0000, 32'hFE00_0000, 1'b1);
 
@@ -1402,9 +1405,9 @@
     wait_cycles(40);
 
     // invalid and back
-    write_reg(entry_address(7, 63, 2), 32'h0);
+    write_reg(entry_address(7, last_entry, 2), 32'h0);
     wait_cycles(30);
-    write_reg(entry_address(7, 63, 2), 32'h1);
+    write_reg(entry_address(7, last_entry, 2), 32'h1);
     drain();
 
     // read-back
@@ -1414,7 +1417,7 @@
       end
     end
     for (int field = 0; field < 3; field++) begin
-      check_reg(entry_address(3, 63, field));
+      check_reg(entry_address(3, last_entry, field));
       check_reg(entry_address(0, 2, field));
       check_reg(entry_address(0, 5, field));
     end
@@ -1429,7 +1432,9 @@
 
   task automatic test_regmap();
     logic [31:0] data;
-    int          spots [2][2] = '{'{0, 0}, '{5, 63}};
+    int          spots [3][2];
+
+    spots = '{'{0, 0}, '{5, 63}, '{5, last_entry}};
 
     expect_reg(16'h0000, ID_VALUE);
     expect_reg(16'h0001, tile_entries);
@@ -1576,8 +1581,8 @@
     foreach (table_entries[position]) begin
       check_reg(entry_address(table_entries[position].tile, table_entries[position].entry, 2));
     end
-    check_reg(entry_address(3, 63, 0));
-    check_reg(entry_address(3, 63, 1));
+    check_reg(entry_address(3, last_entry, 0));
+    check_reg(entry_address(3, last_entry, 1));
 
     // back to hits
     revalidate_table();
@@ -1586,7 +1591,7 @@
     // a one-cycle pulse just after an acknowledged entry write is not a reason to replay it
     for (int delay = 0; delay < 6; delay++) begin
       fork
-        write_reg(entry_address(3, 63, 2), 32'h1);
+        write_reg(entry_address(3, last_entry, 2), 32'h1);
         begin
           @(posedge rp_ack);
           repeat (delay) @(posedge clk);
@@ -1594,7 +1599,7 @@
         end
       join
       wait_cycles(80);
-      check_reg(entry_address(3, 63, 2));
+      check_reg(entry_address(3, last_entry, 2));
       push_key(32'hC0A8_1234);
       wait_cycles(30);
     end
@@ -1665,13 +1670,13 @@
 
     // a register-port reset in the acknowledge phase of a write and of a read, rp_req held through it
     wait_cycles(30);
-    ack_phase_reset(1'b1, 1'b1, entry_address(7, 63, 2), 32'h0);
-    expect_reg(entry_address(7, 63, 2), 32'h0);
+    ack_phase_reset(1'b1, 1'b1, entry_address(7, last_entry, 2), 32'h0);
+    expect_reg(entry_address(7, last_entry, 2), 32'h0);
     ack_phase_reset(1'b0, 1'b1, 16'h3000 + 16'd301, value);
 
     // the same with rp_req dropped while the reset is held, then an access in the first cycle after it
-    ack_phase_reset(1'b1, 1'b0, entry_address(7, 63, 2), 32'h1);
-    first_access(entry_address(7, 63, 2), 32'h1);
+    ack_phase_reset(1'b1, 1'b0, entry_address(7, last_entry, 2), 32'h1);
+    first_access(entry_address(7, last_entry, 2), 32'h1);
     ack_phase_reset(1'b0, 1'b0, entry_address(0, 5, 1), 32'hFF00_0000);
     first_access();
 
--- a/tb/lpm_tile_monitor.sv
+++ b/tb/lpm_tile_monitor.sv
@@ -15,7 +15,7 @@
   input logic [5:0]  hit_index
 );
 
-  localparam int ENTRIES = 64;
+  localparam int ENTRIES = 48;
   localparam int STAGES = 8;
 
   typedef bit [ENTRIES-1:0] entry_set_t;
@@ -124,6 +124,7 @@
       fail($sformatf("hit_valid %b, expected %b", hit_valid, out_live));
     end
     if (!hit_found && hit_index != 6'd0) fail($sformatf("hit_index %0d without hit_found", hit_index));
+    if (hit_found && int'(hit_index) >= ENTRIES) fail($sformatf("hit at entry %0d, above ENTRIES", hit_index));
     if (!out_live) begin
       if (hit_found) fail("hit_found without hit_valid");
       return;
@@ -149,7 +150,9 @@
     // read-back of the field named at the last edge, before its write
     readback_known = 1'b0;
     readback = '0;
-    if (!$isunknown({entry_last, field_last})) begin
+    if (!$isunknown({entry_last, field_last}) && int'(entry_last) >= ENTRIES) begin
+      readback_known = 1'b1;
+    end else if (!$isunknown({entry_last, field_last})) begin
       case (field_last)
         2'd0: begin
           readback_known = value_known[entry_last];
@@ -205,7 +208,7 @@
       end
 
       // the update sampled at the last edge
-      if (write_last === 1'b1 && !$isunknown({entry_last, field_last})) begin
+      if (write_last === 1'b1 && !$isunknown({entry_last, field_last}) && int'(entry_last) < ENTRIES) begin
         case (field_last)
           2'd0: begin
             value[entry_last] = data_last;
--- a/tb/lpm_tile_tb.sv
+++ b/tb/lpm_tile_tb.sv
@@ -2,7 +2,8 @@
 
 module lpm_tile_tb;
 
-  localparam int ENTRIES = 64;
+  localparam int ENTRIES = 48;
+  localparam int SLOTS = 64;
   localparam int TRAFFIC_CYCLES = 6000;
   localparam int RESET_EVERY = 150;
 
@@ -63,8 +64,8 @@
   end
 
   // entry codes differ in at least two bits, and masks run from /8 to /32
-  logic [31:0] entry_code [ENTRIES];
-  logic [31:0] entry_mask [ENTRIES];
+  logic [31:0] entry_code [SLOTS];
+  logic [31:0] entry_mask [SLOTS];
 
   function automatic logic [31:0] prefix_mask(input int length);
     return ~(32'hFFFF_FFFF >> length);
@@ -86,7 +87,7 @@
   // one cycle of traffic: a key that hits, misses by one bit or is random, a field now and then
   task automatic traffic_cycle();
     int entry;
-    entry = $urandom_range(ENTRIES - 1);
+    entry = $urandom_range(SLOTS - 1);
     key_valid = ($urandom_range(99) < 80);
     case ($urandom_range(3))
       0: key_value = $urandom;
@@ -126,8 +127,8 @@
     repeat (4) @(negedge clk);
     rst_n = 1'b1;
 
-    // every entry valid, read back field by field
-    for (int entry = 0; entry < ENTRIES; entry++) begin
+    // every entry valid, read back field by field, and the slots above ENTRIES written alike
+    for (int entry = 0; entry < SLOTS; entry++) begin
       entry_code[entry] = {~6'(entry), 4'($urandom), 6'(entry), 6'(entry), ~6'(entry), 4'($urandom)};
       entry_mask[entry] = prefix_mask(8 + entry % 25);
       write_field(entry, 0, entry_code[entry]);
