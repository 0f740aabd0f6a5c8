--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -36,8 +36,9 @@
 ``counters``
     Hit sequences A,A and A,B,A and A,B,C,A, back to back, on counters of one word, of one bank and
     of both banks, the same counter after 1 to 4 idle cycles, and long runs, from counts set near
-    2^32 so that several wrap. A /0 entry at index 511 is hit too. The other halves of some counter
-    words are written and never hit, and final reads check that they are unchanged.
+    2^32 so that several saturate at 0xFFFFFFFF and then hold. A /0 entry at index 511 is hit too.
+    The other halves of some counter words are written and never hit, and final reads check that
+    they are unchanged.
 
 ========  =====  =====  ====  =====  =======  ====  ======  =========  =============  ==========
 case      seed   setup  stim  final  lookups  hits  misses  corrected  uncorrectable  last index
--- a/tests/cases/counters/final.hex
+++ b/tests/cases/counters/final.hex
@@ -1,12 +1,12 @@
-30060000012c
+3006ffffffff
 3007123456f0
-302800000085
+3028ffffffff
 30295555aaaa
 308280000039
 30fea5a55a5a
 30ff0001005c
-3100000000c7
-310100000057
+3100ffffffff
+3101ffffffff
 312c00000058
 312dffffffff
 31c20100002a
--- a/tests/cases/lookups/final.hex
+++ b/tests/cases/lookups/final.hex
@@ -3,7 +3,7 @@
 000200000000
 000300000000
 000400000000
-31f700000049
+31f7ffffffff
 30000bad0000
 31c7c07f1fa3
 314ef53362b4
