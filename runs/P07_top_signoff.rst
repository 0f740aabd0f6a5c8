P07 and P08: the top's whole sign-off runs with the final bench
===============================================================

Level ``castlebar_lpm``, whole sign-off runs on the routed top of run P06, the tile's
passing run T10 and the bench of run M01.

P07 passed every check but one, which could not run::

   PASS  slack        42 of 42 items passed, 91 s
   PASS  clocks       16 of 16 items passed, 220 s
   PASS  bench        16 of 16 items passed, 337 s
   PASS  coverage     3 of 3 items passed, 414 s
   ERROR mutants      0 of 1 items passed, 476 s
           error run: the bench did not start: prlimit: failed to execute
           .../mutants/bench0/test=regmap.sh: Text file busy
   PASS  ir           2 of 2 items passed, 632 s
   PASS  lvs          7 of 7 items passed, 690 s
   PASS  drc          3 of 3 items passed, 2160 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL castlebar_lpm (not signed off): 28 passed; failed: mutants

The mutant check failed to start one bench run, because the run's own script was
still open for writing when it was executed. No mutant was judged. The same check
passed alone in run M01 (27 of 30, 20 of 20). The run was repeated as P08.

Figures of P07: setup slack +110.2 ps (SS), hold slack +5.4 ps (FF), skew 40.4 ps at
the top's registers, port register offset 27.5 ps, clock slew 28.3 ps, power 96.2 mW
in the virus window (each tile at its own run's 6.626 mW, the SRAMs at their stated
4 and 6 mW), IR drop 1.10% against the top's 1.5%, DRC on 160 of 800 windows with no
violation. Five of 6,280 compare points of the RTL check (bits of
``u_nexthop.access_word``) rest on 20,000 random cycles instead of a proof.

P08 repeated the run unchanged and passed every check, recorded in
``runs/signoff.csv``::

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  ir           2 of 2 items passed, 591 s
   PASS  lvs          7 of 7 items passed, 611 s
   PASS  mutants      2 of 2 items passed, 2086 s
   PASS  drc          3 of 3 items passed, 2334 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS castlebar_lpm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal those of P07. With run T10 of the tile, every level has a whole
sign-off run that passes.
