--- a/tb/lpm_tb.sv
+++ b/tb/lpm_tb.sv
@@ -436,7 +436,7 @@
           fail($sformatf("read of 0x%04h gave 0x%08h, expected 0x%08h", request.address, rp_result, expected));
         end
         if (kind == 1) begin
-          if ($isunknown(rp_result) || 32'(rp_result - expected) > 32'(counter_span[index])) begin
+          if ($isunknown(rp_result) || rp_result < expected || rp_result - expected > 32'(counter_span[index])) begin
             fail($sformatf("counter %0d read 0x%08h, expected 0x%08h plus at most %0d", index, rp_result,
                            expected, counter_span[index]));
           end
@@ -651,10 +651,17 @@
   // where the next-hop word was never written, and then reads no status or counter
   bit unwritten_nexthop = 1'b0;
 
+  // hit counters saturate from release 1.1, where 1.0.1 wrapped
+  function automatic logic [31:0] saturated_sum(input logic [31:0] count, input int hits);
+    logic [32:0] sum;
+    sum = {1'b0, count} + 33'(hits);
+    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
+  endfunction
+
   function automatic void count_hit(input int index);
     int          kind;
     logic [55:0] data;
-    counter_base[index] = counter_base[index] + 32'h1;
+    counter_base[index] = saturated_sum(counter_base[index], 1);
     data = decode_word(nexthop_word[index], kind);
     if (kind == 1) ecc_corrected = ecc_corrected + 32'h1;
     if (kind == 2) begin
@@ -980,7 +987,7 @@
     int    setup_lines;
     int    stim_lines;
     int    final_lines;
-    folder = {"tests/cases/", name, "/"};
+    folder = {"build/castlebar_lpm_eco1/src/tests/cases/", name, "/"};
     $readmemh({folder, "counts.hex"}, vector_counts);
     if ($isunknown({vector_counts[0], vector_counts[1], vector_counts[2]})) fail({"unreadable ", folder, "counts.hex"});
     setup_lines = int'(vector_counts[0]);
@@ -1054,13 +1061,75 @@
     foreach (indexes[position]) check_counter(indexes[position]);
   endtask
 
+  // read once the hits ahead of it have drained, so that one value is right
+  task automatic expect_count(input int index, input logic [31:0] expected, input string what);
+    logic [31:0] data;
+    read_reg(16'h3000 + 16'(index), data);
+    if (data !== expected) fail($sformatf("%s: counter %0d read 0x%08h, expected 0x%08h", what, index, data, expected));
+    if (counter_base[index] !== expected) fail($sformatf("bench count of counter %0d is off", index));
+    counter_span[index] = 0;
+  endtask
+
+  // Back-to-back hits on a counter from 0xFFFFFFFD and on the other counter of its word, then on the
+  // held count at ages 1, 2 and 3 and from the SRAM. In the first burst two ages match once the count
+  // is full and the older one is not, so the flag must follow the younger.
+  task automatic saturation_case(input int full, input int neighbour, input int other, input int first [$]);
+    int burst [$];
+    int neighbour_hits;
+    set_counter(full, 32'hFFFF_FFFD);
+    set_counter(neighbour, 32'h0000_0010);
+    neighbour_hits = 0;
+    foreach (first[position]) if (first[position] == neighbour) neighbour_hits++;
+    hits(first);
+    expect_count(full, 32'hFFFF_FFFF, "saturation");
+    expect_count(neighbour, 32'h0000_0010 + 32'(neighbour_hits), "neighbour of a saturating counter");
+    burst = '{full, full, neighbour, full, neighbour, other, full, -1, -1, -1, full};
+    foreach (burst[position]) if (burst[position] == neighbour) neighbour_hits++;
+    hits(burst);
+    expect_count(full, 32'hFFFF_FFFF, "saturation");
+    expect_count(neighbour, 32'h0000_0010 + 32'(neighbour_hits), "neighbour of a saturated counter");
+  endtask
+
+  task automatic saturate_from(input int full, input logic [31:0] start, input int burst [$], input string what);
+    set_counter(full, start);
+    hits(burst);
+    expect_count(full, 32'hFFFF_FFFF, what);
+  endtask
+
+  // Hits on a counter that holds one below the count whose only clear bit is high. The first hit
+  // forms that count, and the counts whose only clear bit is high down to low are then each taken at
+  // the given spacing (1 to 3 for that age, 4 for the SRAM). The hits between them come back to back.
+  function automatic void clear_bit_hits(input int index, input int high, input int low, input int spacing,
+                                         ref int burst [$]);
+    logic [31:0] count;
+    count = ~(32'h1 << high) - 32'h1;
+    for (int bit_index = high; bit_index >= low; bit_index--) begin
+      while (count != ~(32'h1 << bit_index)) begin
+        burst.push_back(index);
+        count++;
+      end
+      repeat (spacing - 1) burst.push_back(-1);
+      burst.push_back(index);
+      count++;
+    end
+  endfunction
+
   task automatic test_counters();
-    int mix [$];
-    run_vectors("counters");
+    int          mix [$];
+    logic [31:0] starts [2] = '{32'hFFFF_FFFE, 32'hFFFF_FFFF};
+    int          spread [6] = '{0, 256, 1, 2, 257, 3};
+    int          high;
+    int          low;
+    int          spacing;
+    int          index;
+    string       bits;
+    string       source;
+    int          burst [$];
+    int          indexes [$];
+    logic [31:0] finals [$];
+    string       whats [$];
 
     // own sequences on a fresh table, counters of one word (0 and 1), one bank (2, 3) and bank 1
-    core_reset(8);
-    wait_cycles(12);
     counter_table();
     hits('{0, 0});
     hits('{1, 1, 1, 1});
@@ -1073,7 +1142,57 @@
     hits('{3, -1, 3, -1, -1, 3, -1, -1, -1, 3});
     check_counters('{0, 1, 2, 3, 256, 257});
 
-    // register accesses between hits, and wrap
+    // saturation, with each half of a word and each bank as the saturated counter
+    saturation_case(0, 1, 2, '{0, 1, 0, 0, 1});
+    saturation_case(1, 0, 3, '{1, 1, 0, 1, 0});
+    saturation_case(257, 256, 256, '{257, 257, 257, 256, 257, 256});
+    check_counters('{2, 3});
+
+    // each source of the count, from an increment to 0xFFFFFFFF and from a written 0xFFFFFFFF
+    foreach (starts[position]) begin
+      saturate_from(0, starts[position], '{0, -1, -1, -1, 0}, "saturation from the SRAM");
+      saturate_from(0, starts[position], '{0, 0}, "saturation at age 1");
+      saturate_from(0, starts[position], '{0, 2, 0}, "saturation at age 2");
+      saturate_from(0, starts[position], '{0, 2, 3, 0}, "saturation at age 3");
+    end
+
+    // a write still sets any value, a saturated count cleared included
+    set_counter(0, 32'h0);
+    expect_count(0, 32'h0, "write of a saturated counter");
+    hits('{0, 0});
+    expect_count(0, 32'h2, "hits after a write of 0");
+    set_counter(257, 32'h5);
+    expect_count(257, 32'h5, "write of a saturated counter");
+    hits('{257, 257});
+    expect_count(257, 32'h7, "hits after a write of 5");
+
+    // Every count with one clear bit must increment, from each source. Bits 7 to 1 of a source follow
+    // one another on one counter, each higher bit takes a write of its own, and six counters are
+    // written, hit and read back in each pass. Bit 0 has no case, because its count plus one is all
+    // ones whether or not it saturates.
+    for (int first = 0; first < 100; first += 6) begin
+      burst.delete();
+      indexes.delete();
+      finals.delete();
+      whats.delete();
+      for (int item = first; item < first + 6 && item < 100; item++) begin
+        high = item < 4 ? 7 : 7 + item / 4;
+        low = item < 4 ? 1 : high;
+        spacing = 1 + item % 4;
+        index = spread[item % 6];
+        set_counter(index, ~(32'h1 << high) - 32'h1);
+        clear_bit_hits(index, high, low, spacing, burst);
+        bits = high == low ? $sformatf("bit %0d", low) : $sformatf("bits %0d to %0d", high, low);
+        source = spacing == 4 ? "SRAM" : $sformatf("age %0d", spacing);
+        indexes.push_back(index);
+        finals.push_back(32'hFFFF_FFFF << low);
+        whats.push_back($sformatf("one clear bit (%s, %s)", bits, source));
+      end
+      hits(burst);
+      foreach (indexes[position]) expect_count(indexes[position], finals[position], whats[position]);
+    end
+
+    // register accesses between hits, and saturation where release 1.0.1 wrapped
     set_counter(0, 32'hFFFF_FFFE);
     hits('{0, 0, 0});
     check_counter(0);
@@ -1098,23 +1217,23 @@
     check_counter(257);
     drain();
     check_counters('{0, 1, 2, 3, 256, 257});
+
+    // the model's vectors, with the table's entries cleared by a core reset
+    core_reset(8);
+    wait_cycles(12);
+    run_vectors("counters");
   endtask
 
   // +test=counter_race: the access's slot is the first cycle of the pattern in which bank 0 is free
-  task automatic race_case(input bit write, input int pattern [$]);
+  task automatic race_case(input bit write, input int pattern [$], input logic [31:0] initial_a,
+                           input logic [31:0] initial_pair, input logic [31:0] written);
     int          key_a;
-    logic [31:0] initial_a;
-    logic [31:0] initial_pair;
-    logic [31:0] written;
     logic [31:0] read_data;
     int          hits_before;
     int          hits_after;
     int          pair_hits;
     bit          slot_seen;
 
-    initial_a = $urandom;
-    initial_pair = $urandom;
-    written = $urandom;
     set_counter(2, initial_a);
     set_counter(3, initial_pair);
 
@@ -1147,28 +1266,33 @@
     drain();
 
     if (write) begin
-      counter_base[2] = written + 32'(hits_after);
+      counter_base[2] = saturated_sum(written, hits_after);
       counter_span[2] = 0;
-    end else if (read_data !== initial_a + 32'(hits_before)) begin
+    end else if (read_data !== saturated_sum(initial_a, hits_before)) begin
       fail($sformatf("counter 2 read 0x%08h during hits, expected 0x%08h (%0d hits ahead of its slot)",
-                     read_data, initial_a + 32'(hits_before), hits_before));
+                     read_data, saturated_sum(initial_a, hits_before), hits_before));
     end
     check_counter(2);
-    if (counter_base[3] !== initial_pair + 32'(pair_hits)) fail("bench count of counter 3 is off");
+    if (counter_base[3] !== saturated_sum(initial_pair, pair_hits)) fail("bench count of counter 3 is off");
     check_counter(3);
   endtask
 
-  // bank 0 is free at -1 (no key), -2 (a miss) and 256 (a bank 1 hit), and 0 hits bank 0 in another word
+  // Bank 0 is free at -1 (no key), -2 (a miss) and 256 (a bank 1 hit), and 0 hits bank 0 in another word.
+  // Counter 2 starts near all ones in every other case: the burst saturates it ahead of a write, which
+  // clears it or sets all ones, and a read sees it one or two below all ones.
   task automatic test_counter_race();
+    logic [31:0] near;
     counter_table();
     for (int round = 0; round < 2; round++) begin
-      race_case(round == 0, '{-1, 2, 2, 2});
-      race_case(round == 0, '{-2, 3, 2, 3});
-      race_case(round == 0, '{256, 0, 2, 0, 2});
-      race_case(round == 0, '{3, -1, 2, 3});
-      race_case(round == 0, '{2, 3, 256, 3, 2});
-      race_case(round == 0, '{0, 3, -2, 2, -1, 2});
-      race_case(round == 0, '{-1, 3, 2, 3, 2});
+      near = round == 0 ? 32'hFFFF_FFE0 : 32'hFFFF_FFBD;
+      race_case(round == 0, '{-1, 2, 2, 2}, near, $urandom, 32'h0);
+      race_case(round == 0, '{-2, 3, 2, 3}, $urandom, 32'hFFFF_FFFE, 32'hFFFF_FFFF);
+      race_case(round == 0, '{256, 0, 2, 0, 2}, near, $urandom, 32'h5);
+      race_case(round == 0, '{3, -1, 2, 3}, $urandom, 32'hFFFF_FFFE, 32'hFFFF_FFFE);
+      race_case(round == 0, '{2, 3, 256, 3, 2}, near, $urandom, 32'hFFFF_FFFF);
+      race_case(round == 0, '{0, 3, -2, 2, -1, 2}, $urandom, 32'hFFFF_FFFE, $urandom);
+      race_case(round == 0, '{-1, 3, 2, 3, 2}, near, $urandom, 32'hFFFF_FFFE);
+      race_case(round == 0, '{-1, 3, 0, 2, 2}, $urandom, 32'hFFFF_FFFE, 32'hFFFF_FFFF);
     end
   endtask
 
