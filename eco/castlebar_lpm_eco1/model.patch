--- a/model/lpm_model.py
+++ b/model/lpm_model.py
@@ -51,6 +51,11 @@
     return 0x3000 + index
 
 
+# a hit counter holds at all ones, while the ECC event counters wrap
+def saturating_increment(count):
+    return min(count + 1, COUNT_MASK)
+
+
 def prefix_mask(length):
     return (COUNT_MASK << (32 - length)) & COUNT_MASK
 
@@ -267,7 +272,7 @@
             self.ecc_uncorrected = (self.ecc_uncorrected + 1) & COUNT_MASK
             self.ecc_last_index = 1 << 31 | index
         count = self._known(self.counter[index], f"counter {index}")
-        self.counter[index] = (count + 1) & COUNT_MASK
+        self.counter[index] = saturating_increment(count)
         return 1, index, decoded.data
 
     def traffic(self, stim):
@@ -311,7 +316,7 @@
                     count = age[1]
                     break
             if kind == "hit":
-                result = (counter, (count + 1) & COUNT_MASK)
+                result = (counter, saturating_increment(count))
             elif kind == "write":
                 result = (counter, data[0])
             else:
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -463,8 +463,8 @@
     "counters": (
         "Hit sequences A,A and A,B,A and A,B,C,A, back to back, on counters of one word, of one bank and of "
         "both banks, the same counter after 1 to 4 idle cycles, and long runs, from counts set near 2^32 so "
-        "that several wrap. A /0 entry at index 511 is hit too. The other halves of some counter words are "
-        "written and never hit, and final reads check that they are unchanged."
+        "that several saturate at 0xFFFFFFFF and then hold. A /0 entry at index 511 is hit too. The other "
+        "halves of some counter words are written and never hit, and final reads check that they are unchanged."
     ),
 }
 
--- a/model/test_lpm_model.py
+++ b/model/test_lpm_model.py
@@ -222,7 +222,7 @@
             self.assertEqual(model.read(address), 0)
         add_entry(model, 7, 63, 0, 0, count=0xFFFF_FFFF)
         model.lookup(0x1234_5678)
-        self.assertEqual(model.read(lpm.counter_address(511)), 0)
+        self.assertEqual(model.read(lpm.counter_address(511)), 0xFFFF_FFFF)
 
     def test_core_reset(self):
         model = configured()
@@ -250,7 +250,7 @@
                 continue
             kind, counter, *data = operation
             if kind == "hit":
-                reference[counter] = (reference[counter] + 1) & lpm.COUNT_MASK
+                reference[counter] = min(reference[counter] + 1, lpm.COUNT_MASK)
             elif kind == "write":
                 reference[counter] = data[0]
             else:
@@ -298,6 +298,113 @@
         self.assertFalse(self.run_sequence([("hit", 12), ("hit", 40), ("hit", 77), ("hit", 12)], history_depth=2))
 
 
+class SaturationTest(unittest.TestCase):
+    def test_lookups_hold_at_all_ones(self):
+        model = configured()
+        index = add_entry(model, 4, 9, 0x0A0B_0000, lpm.prefix_mask(16), count=0xFFFF_FFFE)
+        model.lookup(0x0A0B_1234)
+        self.assertEqual(model.read(lpm.counter_address(index)), 0xFFFF_FFFF)
+        for _ in range(3):
+            model.lookup(0x0A0B_0001)
+        self.assertEqual(model.read(lpm.counter_address(index)), 0xFFFF_FFFF)
+
+    def test_writes_set_any_value(self):
+        model = configured()
+        index = add_entry(model, 0, 1, 0x0100_0000, lpm.prefix_mask(8), count=0xFFFF_FFFF)
+        model.lookup(0x0100_0000)
+        for value, after in ((0, 1), (5, 6), (0xFFFF_FFFF, 0xFFFF_FFFF), (0xFFFF_FFFD, 0xFFFF_FFFE)):
+            model.write(lpm.counter_address(index), value)
+            self.assertEqual(model.read(lpm.counter_address(index)), value)
+            model.lookup(0x0100_0000)
+            self.assertEqual(model.read(lpm.counter_address(index)), after)
+
+    def test_one_clear_bit_increments(self):
+        model = configured()
+        index = add_entry(model, 2, 3, 0x0C00_0000, lpm.prefix_mask(8))
+        for bit in range(32):
+            value = lpm.COUNT_MASK ^ 1 << bit
+            model.write(lpm.counter_address(index), value)
+            model.lookup(0x0C00_0000)
+            self.assertEqual(model.read(lpm.counter_address(index)), lpm.COUNT_MASK << bit & lpm.COUNT_MASK, bit)
+
+    def test_ecc_counters_wrap(self):
+        model = configured()
+        index = add_entry(model, 6, 37, 0xDEAD_BEEF, lpm.COUNT_MASK, data=0x1234, count=0xFFFF_FFFF)
+        high = lpm.secded_encode(0x1234) >> 32
+        model.ecc_corrected = lpm.COUNT_MASK
+        model.ecc_uncorrected = lpm.COUNT_MASK
+        model.write(lpm.nexthop_raw_address(index), high ^ 1 << 31)
+        model.lookup(0xDEAD_BEEF)
+        self.assertEqual(model.read(lpm.ADDR_ECC_CORRECTED), 0)
+        model.write(lpm.nexthop_raw_address(index), high ^ 0b11 << 30)
+        model.lookup(0xDEAD_BEEF)
+        self.assertEqual(model.read(lpm.ADDR_ECC_UNCORRECTED), 0)
+        self.assertEqual(model.read(lpm.ADDR_ECC_CORRECTED), 0)
+        self.assertEqual(model.read(lpm.counter_address(index)), 0xFFFF_FFFF)
+
+
+class CounterSaturationTest(unittest.TestCase):
+    FULL, NEIGHBOUR, OTHER, THIRD = 12, 13, 40, 77
+
+    def play(self, counts, operations):
+        pipeline = lpm.CounterBankPipeline()
+        for counter, count in counts.items():
+            pipeline.memory[counter >> 1] |= count << 32 * (counter & 1)
+        for operation in operations:
+            pipeline.clock(operation)
+        pipeline.drain()
+        final = {counter: pipeline.memory[counter >> 1] >> 32 * (counter & 1) & lpm.COUNT_MASK for counter in counts}
+        return final, pipeline.returned
+
+    def test_each_source_holds(self):
+        full, other, third = ("hit", self.FULL), ("hit", self.OTHER), ("hit", self.THIRD)
+        sources = {
+            "memory": [full, None, None, None, full],
+            "age 1": [full, full],
+            "age 2": [full, other, full],
+            "age 3": [full, other, third, full],
+        }
+        for start in (0xFFFF_FFFE, 0xFFFF_FFFF):
+            for name, sequence in sources.items():
+                final, returned = self.play({self.FULL: start, self.OTHER: 7, self.THIRD: 9},
+                                            sequence + [None] * 4 + [("read", self.FULL)])
+                self.assertEqual(final[self.FULL], 0xFFFF_FFFF, (start, name))
+                self.assertEqual(returned, [(self.FULL, 0xFFFF_FFFF)], (start, name))
+
+    def test_written_all_ones_forwarded_at_each_age(self):
+        for gap in range(4):
+            final, _ = self.play({self.FULL: 0xFFFF_FFFD},
+                                 [("write", self.FULL, 0xFFFF_FFFF)] + [None] * gap + [("hit", self.FULL)])
+            self.assertEqual(final[self.FULL], 0xFFFF_FFFF, gap)
+
+    def test_write_clears_a_saturated_count(self):
+        for value in (0, 5):
+            for gap in range(4):
+                final, returned = self.play({self.FULL: 0xFFFF_FFFF},
+                                            [("write", self.FULL, value), ("read", self.FULL)] + [None] * gap
+                                            + [("hit", self.FULL)])
+                self.assertEqual(returned, [(self.FULL, value)])
+                self.assertEqual(final[self.FULL], value + 1, (value, gap))
+            final, _ = self.play({self.FULL: 0xFFFF_FFFF}, [("hit", self.FULL), ("write", self.FULL, value)])
+            self.assertEqual(final[self.FULL], value)
+
+    def test_neighbour_counts_on(self):
+        for first, second in ((self.FULL, self.NEIGHBOUR), (self.NEIGHBOUR, self.FULL)):
+            final, returned = self.play({first: 0xFFFF_FFFD, second: 0x10},
+                                        [("hit", first), ("hit", second)] * 2 + [None] * 4 + [("read", first)]
+                                        + [None] * 4 + [("hit", first), ("hit", first), ("hit", second)])
+            self.assertEqual(returned, [(first, 0xFFFF_FFFF)])
+            self.assertEqual(final, {first: 0xFFFF_FFFF, second: 0x13})
+
+    def test_one_clear_bit_increments(self):
+        for bit in range(32):
+            value = lpm.COUNT_MASK ^ 1 << bit
+            final, _ = self.play({self.FULL: value}, [("hit", self.FULL)])
+            self.assertEqual(final[self.FULL], value + 1, bit)
+            final, _ = self.play({self.FULL: value}, [("hit", self.FULL), ("hit", self.FULL)])
+            self.assertEqual(final[self.FULL], min(value + 2, lpm.COUNT_MASK), bit)
+
+
 class BadInputTest(unittest.TestCase):
     def test_unwritten_storage_is_refused(self):
         model = configured()
