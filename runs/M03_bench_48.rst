M03: bench, mutants and coverage at 48 entries
==============================================

Release 1.4's copy of the sources (``make d48-source``) holds tiles of 48 entries. The
testbench reads ``ENTRIES`` from its register and accepts 48, but as copied from
release 1.3 it failed 5 of its 12 runs on the 48-entry RTL, and the tile's own bench
failed at once. Every failure came from the benches and their vectors. The RTL did not
change.

Causes and fixes
----------------

``test=lookups``, ``test=ecc`` and ``test=counters`` read the model's vectors from
release 1.1's copy by a fixed path, and those were written for 64 entries::

   vector line 43: result {valid 1 tag d1d hit 0 index 0 ...}, expected {valid 1 tag d1d hit 1 index 503 ...}

The generator now takes ``--entries`` (``eco/castlebar_lpm_48/model.patch``). At 64
entries its output is byte for byte release 1.1's cases. At 48, entry 47 takes the
part of entry 63 (the all-tiles entry of ``lookups``, indices 239 and 495 in place of
255 and 511 in ``counters``), ``ecc`` draws only indices of entries below 48, and each
case writes entries above 47 and checks that they are ignored:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Case
     - Entries 48 to 63
   * - ``lookups``
     - All 16 written valid, two a tile, each with a row of a later tile or a prefix of
       its own, and entries 48 and 63 written as /0 at the all-tiles address. Four keys
       cover each, and none hits it. Their four fields read 0, and their counters and
       four of their next-hop words read back as written, with no hit counted.
   * - ``ecc``
     - Entries 50 of tile 1, 55 of tile 3 and 60 of tile 6 with exact values over words
       with double errors. Their 18 keys miss, and the ECC counts stay as they were.
   * - ``counters``
     - Entry 63 of tile 0 and entry 48 of tile 4 with exact values, ahead of every real
       entry. Their keys hit the /0 entry at index 495, and their counters stay at
       0xFFFFFFF0.

The cases stand in ``tests/cases/entries_48``, and ``make d48-source`` copies them over
the copy's ``tests/cases``. ``make d48-cases`` writes them, and ``make d48-cases-check``
regenerates them in a temporary folder, compares the whole folder with ``diff -r`` and
runs the patched generator at 64 entries against release 1.1's cases. The check failed,
as it should, on a copy of the folder with one digit of ``lookups/expect.hex`` changed::

   diff -r .../entries_48/lookups/expect.hex /tmp/tmp.ydOxCBnhNy/lookups/expect.hex
   101c101
   < 4d3297b7b294a6d0b919
   ---
   > 4d3296b7b294a6d0b919
   make: *** [scripts/eco.mk:89: d48-cases-check] Error 1

and on an extra file in it (``Only in .../entries_48: extra.txt``). The copy's model
tests have one more, which fails when the model stores entries above 47.

``test=idle_bank`` and ``test=reg_reset`` used the bench's own table, which puts a
/16 at entry 63 of tile 3 and a /0 at entry 63 of tile 7. At 48 entries those writes
are ignored. The bank 0 keys of ``idle_bank`` then missed in some cycles, a bank 0
counter read took such a slot and returned before the later hits (``counter 5 read
0x7d7baa9b, expected 0x7d7baaa0``), and ``reg_reset`` expected entry 63's control to
read 1 (``read of 0x17fe gave 0x00000000``). ``eco/castlebar_lpm_48/bench.patch``
moves every such use of entry 63 to the last entry that ``ENTRIES`` reports, in
``core_reset``, ``reg_reset``, ``rewrite`` and ``idle_bank`` (index 495 in place of
511), and points the vectors at the copy's own folder. ``regmap`` keeps entry 63 of
tile 5, which now checks an ignored entry, and adds entry 47. At 64 entries the last
entry is 63, so the bench runs as before there.

The tile's bench ``lpm_tile_tb`` and its monitor assumed 64 entries (``rbk_data
0x00000000, expected 0x00000001``). The copy's tile bench has ``ENTRIES`` = 48 and
writes and aims keys at all 64 entry numbers, and its monitor expects entries 48 to 63
to ignore writes, read 0 and never hit. Against a 64-entry tile it fails at the first
read-back above entry 47 (``rbk_data 0x3333ccc5, expected 0x00000000``). The sign-off configuration of ``lpm_tile_48`` still names the
repository's tile bench, with which the mutant and coverage checks stop before the
first mutant. The tile's mutant and coverage figures below come from a copy of that
configuration that names the copy's tile bench and differs in nothing else.

Virus run
---------

The run writes mask 0 and valid 1 to entries 0 to ``ENTRIES`` - 1 at the all-tiles
address. It made 103 register accesses (135 at 64 entries): the ``ENTRIES`` read, 96
entry writes, three writes of next-hop word and counter 0 and three reads of them. So
all 48 entries of all eight tiles, 384 in all, were valid with mask 0, which matches
every key nibble in each of the eight compare stages. All 2,000 keys hit index 0 at
one lookup a cycle. The set-up took 4,016 cycles against 5,275 at 64 entries, 39.3
cycles for each of the 32 fewer writes. The bench sees only the winning entry, so that
every entry matched follows from the code. ``test=entries`` looks up every entry of
every tile at every compare bit.

Results
-------

From ``signoff run signoff/castlebar_lpm_48.toml -j 4 --only lock,design,bench``, the
same for ``signoff/lpm_tile_48.toml``, and ``--only mutants,coverage`` for both.
Release 1.3's figures are those of its closing run S07.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Check
     - before
     - after
     - release 1.3
   * - bench runs, top
     - 7 of 12
     - 12 of 12
     - 12 of 12
   * - bench runs, tile in place
     - 7 of 12
     - 12 of 12
     - 12 of 12
   * - tile bench ``test=ports``
     - fails
     - passes
     - passes

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - ``lpm_tile_48``
     - ``castlebar_lpm_48``
     - ``lpm_tile_lp``
     - ``castlebar_lpm_lp``
   * - mutants caught, all modules
     - 29 of 30
     - 28 of 30
     - 28 of 30
     - 28 of 30
   * - the same, top bench alone
     - 26 of 30
     - 28 of 30
     - not read
     - 28 of 30
   * - mutants caught, control logic
     - 20 of 20
     - 20 of 20
     - 20 of 20
     - 20 of 20
   * - lines covered
     - 70 of 70
     - 476 of 480
     - 70 of 70
     - 476 of 480
   * - branches covered
     - 20 of 20
     - 185 of 190
     - 19 of 19
     - 184 of 189
   * - ``bench_virus_total_cycles``
     - 6,153
     - 6,153
     - 7,412
     - 7,412
   * - ``rtl_simulation_s``
     - 10.1
     - 9.8
     -
     -

The bars are 85% of all modules and 70% of control logic. The tile's new branch is the
read-back of an entry at or above ``ENTRIES``, which is constant at 64 entries.

The top's survivors are those of run M02, which no port can show: the match reset
value of entry 25 of ``u_tile2`` in stage 1 and the counter read that writes back its
count in ``g_bank[0]``. The tile's survivor, the valid bit of entry 23 stuck at 1 at
compare stage 8, shows only when the entry is made invalid while a key that hits it
is between stages 1 and 8. The model's vectors make every write before the first key,
and the top bench accepts either result for a lookup in flight during an entry write,
because it cannot know the write's edge across the ``reg_clk`` crossing. The tile
bench would see it but reached that case by chance only. Of the three mutants that
only the tile bench caught, two are the tile-port faults of run M02, and the third is
bit 8 of entry 19's value stuck at 0, which no run of the top bench showed. By the top
bench alone, which is what a release counts, the tile's 26 of 30 is the least that the
bar passes.

Two more draws with ``--seed 2`` also passed: the tile 29 of 30 and 20 of 20 (28 and
19 by the top bench alone), the top 29 of 30 and 18 of 20. The tile's survivor is
again a match reset value (entry 46, stage 6). The top's control survivors are in
``lpm_nexthop``, unchanged from release 1.3: ``complete`` inverted in the test that
ends a register access, and ``sel_index[8]`` stuck at 0 in bank 0's slot test, which
takes bank 0's slot for every hit and delays bank 0 accesses under bank 1 hits. No
test answers them yet.

Not checked
-----------

Gate-level simulation, the four-state simulator and power were not part of this run.
Both survivors of the tile and the two control survivors of the second draw stay open,
because the vectors cannot place a register access among the keys and the locked
bench was not changed for them. The cases were generated for 48 entries only. Release
1.1's copy, from which 1.3's and the derivative's are made, leaves ``entries_48`` out
and its source stamp skips that folder, so the files that release 1.1's and 1.3's
benches read and their stamps are those of S07 (commit d0a7ecc; an earlier state of
this run copied the folder into 1.1's copy).
