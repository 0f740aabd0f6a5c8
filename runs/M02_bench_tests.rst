M02: tests for the last mutant survivors, and a register-port reset during acknowledge
======================================================================================

Runs M01 and T10 left five mutant survivors, two at the tile and three at the top,
and review finding F3 had no bench run. Run M02 answers them with tests written
from the interface specification. The RTL did not change.

Survivors and their tests
-------------------------

``u_key_pipe.valid[1]`` stuck at 1 and the lost reset of the key pipe's valid bits
change only the tile's ``hit_valid``. The match bits are reset and gated by the entry
valid bits, so ``hit_found`` and ``hit_index`` stay right, and the top uses
``hit_valid`` only together with ``hit_found``. No port of the top shows either fault.
The tile's ports can be checked only by a bench of the tile's own, because the
sign-off's design check fails a top bench that reaches inside the design (a ``bind``
of a port monitor into ``lpm_tile`` was rejected as ``bench/inside``). The new tile
bench ``lpm_tile_tb`` (run ``test=ports``, the tile's extra bench) drives the tile's
ports with keys, field writes and resets of one to three cycles while lookups are in
flight. Its monitor follows the tile timing of the interface specification and checks
``hit_valid``, ``hit_found``, ``hit_index`` and ``rbk_data`` every cycle. Both faults
are caught there, the first within a few cycles of the start-up reset and the second
at the first short reset.

The group enable of entry 54 of ``u_tile1`` in compare stage 1, inverted, stops the
group's clock when entry 54 is the only valid entry of its group, so the lookup misses
in tile 1. ``test=entries`` made one entry of each group valid alone, but entry 55 in
that group of tile 1. The run now makes every entry of every tile in turn the only
valid entry of its group, tiles from the last to the first so that each hit comes
from the lowest valid tile and shows at the result, with a core reset between the
eight places. It uses as many register writes as before plus 64 all-tile writes. The
fault is caught with ``key 0x26f6d895 ... missed, expected index 118``.

The match reset value of entry 25 of ``u_tile2`` in stage 1, inverted, sets that match
flop during reset. The bit walks to stage 8 within seven cycles of the reset's end,
where the entry's valid bit stops it. The same reset clears every valid bit, and no
entry can be made valid again before the register port's holds are released, which
takes several ``reg_clk`` cycles. No port can show it, not even the tile's ports in
place: a trial build with the port monitor on ``u_tile2`` passed ``test=entries``,
``test=core_reset`` and ``test=both_resets``. It stays a survivor.

A counter read that writes back the count it read (``stage2_writes`` stuck at 1 in
``g_bank[0]``) puts the read into the forwarding history and writes the counter word.
The count written is the one the read returned, which is the count after every
earlier hit, so the stored word, the forwarded counts and every later read are the
same as without the fault. ``test=counter_race`` already places reads directly before
and after hits on the same counter, and now also before hits on its pair counter. A
trial build passed ``test=counter_race``, ``test=counters``, ``test=idle_bank`` and
``test=regmap``. No port can show it. It stays a survivor.

Register-port reset during acknowledge (F3)
-------------------------------------------

``test=reg_reset`` now asserts ``reg_rst_n`` one ``reg_clk`` edge after ``rp_ack``
rises, for ten cycles, with lookups running. With ``rp_req`` held through the reset,
a write of an entry's control field and a counter read are repeated after it and
acknowledged again, the read with its data. With ``rp_req`` dropped during the reset,
neither is repeated, and an access raised in the first ``reg_clk`` cycle after the
reset reads the value written. The bench also checks that ``rp_ack`` is 0 at the third
``reg_clk`` edge after ``reg_rst_n`` falls, which the interface specification now
states together with the outcome of a request dropped during the reset. Every outcome
matched the specification, so the RTL stays as it is. The new check failed, as it
should, on a trial build whose register-port reset left ``rp_ack`` alone::

   rp_ack still 1 at reg_clk edge 3 after reg_rst_n fell

Results
-------

From ``signoff run signoff/lpm_tile.toml --only lock,design,bench,mutants,coverage -j 4``
and the same for ``signoff/castlebar_lpm.toml``, both on commit 38a3255.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile, M01
     - Tile, M02
     - Top, M01
     - Top, M02
   * - mutants caught, all modules
     - 28 of 30
     - 30 of 30
     - 27 of 30
     - 28 of 30
   * - mutants caught, control logic
     - 20 of 20
     - 20 of 20
     - 20 of 20
     - 20 of 20
   * - lines / branches covered
     - 100% / 100%
     - 100% / 100%
     - 99.2% / 97.3%
     - 99.2% / 97.3%
   * - bench, all runs (``rtl_simulation_s``)
     - 31.6 s
     - 31.1 s
     - 33.3 s
     - 29.3 s
   * - ``bench_virus_total_cycles`` (goal 49,999)
     - 7,412
     - 7,412
     - 7,412
     - 7,412

Both survivors at the tile are caught by the tile's own bench. Counted over the
top-level bench alone, which is what a release counts, the tile stays at 28 of 30 (the
bar is 26). The top's remaining survivors are the two above that no port can show.

Not checked
-----------

The tile bench is an extra bench, so it counts for coverage and mutants but not for
the bench check or a release, and it does not run in gate-level simulation. The
register-port reset during acknowledge is tested at one phase, one edge after
``rp_ack`` rises, and other phases rest on the same logic. Whole sign-off runs and
gate-level simulation were not part of this run. ``make sim`` and ``make sim-xcheck``
passed, and the four-state simulator also passed ``test=reg_reset`` with ``+xcheck``
and the tile bench. The survivor analyses for the match reset value and the counter
write-back are trial builds and reasoning, not a proof.
