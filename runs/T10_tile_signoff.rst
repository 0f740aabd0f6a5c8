T10 and M01: the tile signed off, and the mutants of both levels
================================================================

Run M01 answered the mutant survivors of runs T09 and P06 with better tests, written
from the specification: every result field is checked in every cycle (0 while
``res_valid`` is 0), and the new bench run ``test=entries`` writes each entry of each
tile field by field through single-tile writes, makes the tiles valid from tile 7
down so that each answers for all 64 entries, flips single key bits at every stage,
writes the reserved field and checks a core reset. The RTL did not change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - mutants caught, all modules
     - 28 of 30 (was 18)
     - 27 of 30 (was 21)
   * - mutants caught, control logic
     - 20 of 20
     - 20 of 20
   * - lines / branches covered
     - 100% / 100%
     - 99.2% / 97.3%
   * - bench runs under the sign-off bench check
     - 31.6 s
     - 33.3 s

Survivors left: at the tile, ``u_key_pipe.valid[1]`` stuck at 1 and the lost reset of
the key pipe's valid bits, which change only the tile's ``hit_valid``; the top reads
it only together with ``hit_found``, so no output shows them. At the top, the match
reset value of one entry inverted (the same reset clears every valid bit, and stage 8
checks the current valid bit), a counter read that writes back the count it read, and
the group enable of entry 54 of tile 1, which shows only when entry 54 is the only
valid entry of its group in that tile. The bench makes one entry of each group valid
alone, entry 55 there.

Run T10 is the tile's whole sign-off run on the routed tile of run T09 with the bench
of M01, recorded in ``runs/signoff.csv``::

   PASS  slack        30 of 30 items passed, 164 s
   PASS  clocks       10 of 10 items passed, 412 s
   PASS  routing      6 of 6 items passed, 623 s
   PASS  coverage     3 of 3 items passed, 636 s
   PASS  bench        15 of 15 items passed, 748 s
   PASS  drc          3 of 3 items passed, 809 s
   PASS  gatesim      24 of 24 items passed, 827 s
   PASS  power        3 of 3 items passed, 860 s
   PASS  ir           2 of 2 items passed, 908 s
   PASS  mutants      2 of 2 items passed, 991 s
   SIGNOFF PASS lpm_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The virus run's set-up fell from 7,792 to 5,275 cycles, since with a mask of 0 the
entry values need no write.
