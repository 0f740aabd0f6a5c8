P06: the top's first whole sign-off run
=======================================

Level ``castlebar_lpm``, whole sign-off run on the routed top with the routed tile of
run T09 as a hardened block.

Excerpt (each FAIL line but mutants failed only its pending-list item, the tool's
"nothing fails under the pending row ...: remove the row", so every real item of
those checks passed)::

   FAIL  slack        42 of 43 items passed, 371 s
   FAIL  clocks       16 of 17 items passed, 458 s
   FAIL  routing      6 of 7 items passed, 409 s
   FAIL  ir           2 of 3 items passed, 810 s
   FAIL  drc          3 of 4 items passed, 4221 s
   FAIL  mutants      1 of 2 items passed, 4393 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL castlebar_lpm (not signed off): 6 passed; failed: mutants, gatesim, ...

Every other failure of the run was a pending row under which nothing failed any
more, which the list now drops. Figures: setup slack +110 ps, hold slack +5.4 ps
(FF), skew 40 ps at the top's registers, port register offset 28 ps, clock slew
28.3 ps at TT, IR drop VDD 1.01% and VSS 0.95% against the top's 1.5%, power
43.2 mW, 0 DRC violations (326,141 markers in rules that stock blocks break too).

The mutant survivors lay in logic that the bench did not yet reach. Levels waits for
a whole tile run that passes.
