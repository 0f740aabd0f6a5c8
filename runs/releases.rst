Releases
========

A release names the commit its layouts were built from and the commit of its
documents. Later commits up to the documents' commit change only documents, run
records, recorded figures, generated pictures and the list of pending items. A git
tag may mark a release too, but these commits are the reference. Items open at every
release so far (sign-off DRC on sampled windows, typical-only SRAM views, the two
top mutant survivors) stand in the README's list of what was not checked and are
not repeated below.

.. list-table::
   :header-rows: 1
   :widths: 8 11 15 8 18 18 22

   * - Release
     - Layouts from
     - Documents at
     - Closing run
     - Sign-off, tile / top
     - Release bars, tile / top
     - Open at the release
   * - 1.0
     - 1674cc6
     - 110d935
     - S01
     - PASS, 27 passed / PASS, 29 passed
     - PASS, 28 passed / PASS, 30 passed
     - the hand-off check (1.14 ps over its tolerance at FF), so ``make signoff``
       exited 2; the ECO stage timed on the router's extraction
   * - 1.0.1
     - 50f5b89
     - 319b916, the commit that added this row, after cf6d8fd
     - S02
     - PASS, 27 passed / PASS, 29 passed
     - PASS, 28 passed / PASS, 30 passed
     - none in ``signoff/pending``; the top's pins moved against 1.0 and no pin table
       holds them; the ECO's repair session times the tile's port budgets against
       another register than sign-off; the typical-corner hand-off constraints are
       not compared
   * - 1.1
     - ac1f226 in S03, 60d9153 in S04 (tiles as in 1.0.1)
     - eed9bb8, the commit that added this row; S04 recorded in e3edb6a
     - S04, after S03
     - PASS, 27 passed / PASS, 30 passed (``castlebar_lpm_eco1``) in S03
     - S04: PASS, 28 passed / PASS, 31 passed (``castlebar_lpm_eco1``). S03: PASS, 28
       passed / not completed: stopped unfinished with 24 checks passed and
       none failed
     - S03 did not finish; S04 (commit 60d9153, make signoff SIGNOFF_FLAGS=--release)
       passed with exit 0: release bars PASS for lpm_tile (28), castlebar_lpm (30) and
       castlebar_lpm_eco1 (31), and every project check passed; S04's record was
       written from its log and status files only
   * - 1.2
     - 873feb4 (S05)
     - the commit that records S05
     - S05
     - PASS, 28 passed / PASS, 31 passed (``lpm_tile_1250`` / ``castlebar_lpm_1250``),
       release bars
     - PASS, 28 passed / PASS, 31 passed
     - none in ``signoff/pending``; the grade's flat hold is +3.9 ps on a scan input;
       the top's virus margin over other runs' windows is 1.05 times; S05 also rebuilt 1.0.1
       unchanged and signed off 1.1 again with the release bars
   * - 1.3
     - acf08d9 (S07); S06 from 04b1c6e, with equal figures and pictures
     - the commit that records S07
     - S07, after S06
     - PASS, 28 passed / PASS, 31 passed (``lpm_tile_lp`` / ``castlebar_lpm_lp``),
       release bars
     - PASS, 28 passed / PASS, 31 passed
     - none in ``signoff/pending``; S07 exited 0 (S06 did not finish: the disk
       filled during its power-windows checks); the worst tile's registers arrive
       39.4 ps after the top's at SS, against 40 ps; the top's cells' virus margin is
       1.06 times; S07 rebuilt 1.0.1 unchanged and signed off 1.1 and 1.2 again with
       the release bars
   * - 1.4
     - 2f418b0 (S10); S08 from 6073b10 with the same layouts
     - the commit that records S10
     - S10, after S08 and S09
     - PASS, 28 passed / PASS, 30 passed (``lpm_tile_48`` / ``castlebar_lpm_48``),
       release bars
     - PASS, 28 passed / PASS, 30 passed
     - none in ``signoff/pending``; S10 exited 0 (S08 and S09 did not finish); the
       plan was reviewed after the first layout runs; the bench reads back no present
       entry after the writes to absent ones; the tile catches 26 of 30 mutants by the
       top bench alone; the top's cells' virus margin is 1.02 times; S10 rebuilt 1.0.1
       unchanged and signed off 1.1, 1.2 and 1.3 again with the release bars, 1.3's
       tile on its patched RTL

Release 1.4
-----------

Release 1.4 is a 384-entry derivative of release 1.3, in the configurations
``lpm_tile_48`` and ``castlebar_lpm_48``, with their locked limits: 48 entries a tile on a
tile outline of its own (79.65 x 63.72 um) and a 350 x 200 um top, with release 1.3's
function, ports, clocks, budgets and SRAMs, and a pin table and bump map of its own.
The tile was laid out once and the top four times (runs D01 to D04). The geometry
scripts now derive the tile columns, channels and rows from the die and the tile's
abstract; the first floorplan widened the least channel by one grid step so a next-hop
bank fits between two pin fields, the tile rows stand against the bump lattice, the
next-hop banks' grid keeps no halo above and below them, and every tile's clock leaf
takes the SLVT cell of its size, which brought the tiles from up to +37.3 ps after the
top at SS to -6.9 ps. The barred fractional-drive cells are barred before the
floorplan's first repair, so neither level carries one. The bench took a generated set
of 48-entry cases and a patch on its copy (run M03). Run F12 found the cause of 1.3's
flat VSS rise, which was not fixed. After the geometry change the release scripts built
releases 1.0.1 to 1.3 with the routed DEF digests of S07. Closing run S08 (commit
6073b10) built all nine configurations as one command, and every configuration
passed the release bars, but the power-windows checks of releases 1.0.1 to 1.3 were
stopped unfinished so that 1.4's could run, 1.4's did not end within the session, and
the command did not exit 0 (``S08_closing_run.rst``). The streams were replanned: the
power-windows benches compile while the tops' sign-off runs, within machine-wide
slots. Closing run S09 (commit f45f1e4) ran out of memory with five compilers beside
the five top sign-off runs and was stopped (``S09_closing_run.rst``); the compilers
then took half the memory and became the kernel's first choice. Closing run S10
(commit 2f418b0) built all nine configurations, passed the release bars in all nine
and every project check, and exited 0 in 12,729 s, with the nine routed DEFs of S08;
one scheduling step was taken by hand during it (``S10_closing_run.rst``). Its
power windows gave 1.4 margins of 2.71 at the tile, 1.02 at the top's cells and 1.96
at the slice.

.. list-table:: Figures of release 1.2 from S07, whose layouts S08 rebuilt unchanged (the README gives 1.1, 1.3 and 1.4)
   :header-rows: 1
   :widths: 50 25 25

   * - Target
     - Limit
     - 1.2, 1.25 GHz
   * - core clock period at SS
     - 800 ps
     - 800 ps
   * - sign-off with the release bars, tile / top
     - SIGNOFF PASS
     - PASS, 28 / 31 passed
   * - virus power at TT, sign-off, tile / top
     - reported
     - 7.211 / 105.528 mW
   * - setup at SS / hold at FF, tile / top
     - slack >= 0
     - +25.8 / +6.1 ps, +98.0 / +5.4 ps
   * - flat timing of the slice, setup / hold
     - slack >= 0
     - +62.1 / +3.9 ps
   * - clock skew in a tile / across the slice
     - 80 / 100 ps
     - 27.3 / 41.2 ps
   * - tile to top mean arrival, SS / FF
     - 40 ps
     - +14.3 / +15.4 ps
   * - SLVT share of cells, tile / top
     - 28%
     - 6.58% / 11.24%
   * - tile utilization after routing
     - 52%
     - 51.03%
   * - scan chains, longest
     - 3,000 flops
     - 18 flushed, 2,648
   * - flat IR at 1.2 times, worse bank, VDD / VSS
     - 3% a rail
     - 0.637% / 0.640%
   * - IR of each tile alone, worst alignment, 1.2 times
     - 3% a rail
     - 0.672% / 0.647%
   * - sign-off IR share, tile / top
     - 1.0% / 1.5%
     - 0.260% / 1.203%
   * - virus power of the slice at TT, 1.0 / 1.2 times
     - reported
     - 73.715 / 88.457 mW
   * - virus run over the next run's window, tile / top cells / slice
     - highest
     - 2.68 / 1.05 / 2.09
   * - final netlist equal to the RTL, tile / top
     - every point
     - 835 / 1,318
   * - mutants, coverage
     - as the README
     - as 1.1's

Release 1.3
-----------

Release 1.3 is release 1.1's slice with its power recovered, in the configurations
``lpm_tile_lp`` and ``castlebar_lpm_lp``, with their locked limits: sign-off's virus
power at most 6.00 mW a tile and 91.0 mW at the top. An account of 1.1 by group (run
L01) found three quarters of the tile's power in the compare path and the clock, and
the router reading the tile's output budgets up to 40 ps under sign-off, which run L02
fixed in the new levels' flow. The layout levers alone recovered 0.02 mW (run L04).
The second attempt added a clock gate ahead of the entry store's 192 gates as a patch
on 1.1's sources, the kit's ``XOR2x1`` for the compare and its delay cells for hold,
and the tile signed off at 5.578 mW and the top at 87.597 mW (run L05). The top's scan
shift bench had shifted an empty pattern since S01, which run L06 found and fixed.
Closing run S06 (commit 04b1c6e) rebuilt 1.0.1 unchanged, applied 1.1's ECO, and built
the grade and the new levels, and all seven configurations passed the release bars,
but the run did not finish as one command, because the disk filled during its
power-windows checks (``S06_closing_run.rst``). Closing run S07 (commit acf08d9, which
changes only records, documents and pictures against 04b1c6e), with the disk freed
beforehand, did the same as one command in 9,104 s and exited 0: all seven
configurations passed the release bars, every project check passed, and 1.3's figures
equal S06's (``S07_closing_run.rst``).

Until commit 543ab3f the design description of ``lpm_tile_lp`` and the tile model of
``castlebar_lpm_lp``'s sign-off named release 1.1's tile sources, without the store's
clock gate, so the RTL-side checks of 1.3's tile (bench, coverage, mutants, design,
structure and sign-off's rtl check) ran on 1.1's tile; the project's own equivalence
check did prove the 1.3 netlist against the patched RTL. From S10 on, both name the
patched copy, and S10's sign-off of both levels with the release bars passed on the
layouts of S07: the tile's mutants 27 of 30 and 19 of 20 by the top bench, lines 70
of 70, branches 19 of 19, sign-off's rtl check 40 of 40 outputs and 4,940 of 4,940
registers proved; the top's mutants 28 of 30 and 20 of 20, lines 476 of 480 and
branches 184 of 189; the equivalence checker 838 of 838 points at the tile and 1,318
of 1,318 at the top. The tile's four surviving mutants have no test
(``S10_closing_run.rst``).

Release 1.2
-----------

Release 1.2 is the 1.25 GHz grade of release 1.1's function, in the configurations
``lpm_tile_1250`` and ``castlebar_lpm_1250``, with their locked limits. Release 1.1's
routed levels missed setup at 800 ps by 28.5 ps (tile) and 31.8 ps (top), all in cell
delay (run G01). Synthesized and laid out again at 800 ps, with release 1.1's pins
from a committed pin table, both levels signed off with no RTL change (run G02).
Closing run S05 (commit 873feb4) rebuilt 1.0.1 unchanged, applied 1.1's ECO and built
the grade, and every configuration passed the release bars (``S05_closing_run.rst``).
The README gives the figures of both shipped grades from S05.

Release 1.1
-----------

From release 1.1 every hit counter saturates at 0xFFFFFFFF, where release 1.0.1
wrapped it to 0. The change is a functional ECO on the routed top of release 1.0.1,
kept as patches in ``eco/castlebar_lpm_eco1`` (its README states the request and what
each patch changes). ``make signoff`` rebuilds 1.0.1 and then the ECO on its routed
top. The frozen RTL, scripts and databases of 1.0.1 stay as they were, and the tiles
are 1.0.1's. The ECO added 174 cells, removed and moved none, and rerouted 514 nets.
Ports, pins, pin order, outline, clock tree and placement are those of 1.0.1, so
release 1.1 is pin-compatible with 1.0.1.

Run S04 (commit 60d9153, ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout) passed the release bars of all three configurations and every check of
the project, with exit 0 (``S04_closing_run.rst``). Every other figure below
comes from run S03, one ``make signoff`` from a clean checkout of
commit ac1f226 with an empty build folder (``S03_closing_run.rst``). It rebuilt
release 1.0.1, whose 16 layouts, netlists and views equal S02's, built and signed off
the ECO, and ran every check of the project on both tops. The 1.0.1 column is that
rebuild, and its figures equal S02's in the table further below.

.. list-table::
   :header-rows: 1
   :widths: 34 20 26 20

   * - Target
     - Limit
     - 1.1 (``castlebar_lpm_eco1``), S03
     - 1.0.1 top, S03
   * - sign-off verdict
     - SIGNOFF PASS
     - PASS, 30 passed
     - PASS, 29 passed
   * - release bars
     - SIGNOFF PASS
     - PASS in S04 (31 passed), ``S04_closing_run.rst``
     - PASS in S04 (30 passed)
   * - setup at SS, worst mode (sign-off)
     - slack >= 0
     - +57.2 ps (counter loop of bank 1)
     - +71.0 ps
   * - hold at FF, worst mode (sign-off)
     - slack >= 0
     - +9.1 ps
     - +9.1 ps
   * - counter loop, worst setup at SS, bank 0 / bank 1 (ECO stage)
     - slack >= 0
     - +69.4 / +56.7 ps
     - +106.0 / +96.3 ps
   * - flat timing of the slice, setup at SS / hold at FF, both modes
     - slack >= 0
     - +56.7 ps / +9.1 ps
     - +70.6 ps / +9.1 ps
   * - size of the ECO: cells added, removed, moved; nets rerouted
     - goals 200, 0, 0; 560
     - 174, 0, 0; 514
     - -
   * - frozen against 1.0.1: ports, pins, pin order, outline, clock tree, placement
     - no change
     - no change
     - -
   * - final netlist equal to the RTL (equivalence checker)
     - every point proven
     - 1,318 of 1,318 (resynthesized netlist against the patched RTL) and 4,722 of
       4,722 (final netlist against the resynthesized one)
     - 1,318 of 1,318
   * - clock skew across the slice, tile offset (SS)
     - 100 ps, 40 ps
     - 50.4 ps, 24.8 ps
     - 50.4 ps, 25.0 ps
   * - SLVT share of the top's cells
     - 28%
     - 5.90%
     - 5.99%
   * - flat static IR at 1.2 times virus power, VDD / VSS, worse bank
     - 3% a rail
     - 0.644% / 0.618% (bank 1)
     - 0.644% / 0.618%
   * - sign-off IR, top share, worst rail
     - 1.5%
     - 1.086%
     - 1.086%
   * - virus run has the highest power, busiest window of every run
     - highest at each level
     - not completed in S03 (run stopped unfinished)
     - 2.73 / 1.09 / 2.13 times
   * - hand-off views timed as an integrator would
     - within 1 ps of sign-off
     - 16 of 16 equal to 0.01 ps
     - 16 of 16 equal to 0.01 ps
   * - scan chains, shift simulation on the routed netlists
     - 3,000 flops a chain
     - 18 chains, all flushed
     - 18 chains, all flushed
   * - mutants caught (all modules, control logic)
     - 85% of 30, 70% of 20
     - 28/30, 20/20
     - 28/30, 20/20
   * - lines and branches covered
     - 90%
     - 99.2%, 97.4%
     - 99.2%, 97.3%
   * - top's cells, cell area
     - estimate
     - 10,941 cells, 1,447.7 um2
     - 10,767 cells, 1,431.2 um2

Bank 1's counter loop is now the top's worst path. The all-ones detects sit beside
the forwarding mux, so the change adds one OR gate after the increment and a small
load on the forwarding flags (``S03_closing_run.rst``, section "Counter loop
timing"). The patched bench fails on the 1.0.1 RTL at its first saturation check
(``make eco1-bench-test``), and the review of the change request (E1 to E13) is in
``doc/design_review.rst``.

S03 stopped before the power windows finished, so the margins in the 1.0.1 column
of the table above are those of S02. S04 gave the ECO'd slice 2.73 times (tile), 1.09
times (top's own cells) and 2.13 times (slice), and 1.0.1 1.09 and 2.13 times at the
top and the slice (``S04_closing_run.rst``).

Release 1.0.1
-------------

Release 1.0.1 is made of the layouts of run S02, built from commit 50f5b89, and of
the documents of commit 319b916, which added it to the table of releases. The
commits between them change documents, run records, the recorded figures, the
generated pictures and the pending list, add the ``ir-banks`` analysis (run on the
S02 build by itself) and export ``FLOW_HOME`` from the Makefile. None of them changes a layout, a view or a check that S02 ran.
The release bars (``signoff run --release``) were applied to the build of S02 at
both levels, each in a run of its own::

   signoff run signoff/lpm_tile.toml --release -j 8 --out build/lpm_tile/signoff_release
   SIGNOFF PASS lpm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff run signoff/castlebar_lpm.toml --release -j 8 --out build/castlebar_lpm/signoff_release
   SIGNOFF PASS castlebar_lpm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

At the release the tile's own bench does not count, so the tile's mutants stand at
28 of 30 there (the bar is 26). Release 1.0.1 closes the hand-off check that 1.0
left open. Its top was laid out again, and 211 of the top's 248 signal pins moved,
so it is not pin-compatible with release 1.0 (``doc/integration.rst``).

The table below gives the figures of run S02, one ``make signoff`` from a clean
checkout of commit 50f5b89 with an empty build folder. It built both levels from the
RTL to GDS with their ECO stages and ran the whole sign-off of each level and every
check of the project, in 2 h 4 min. Both levels gave SIGNOFF PASS, every check of the
project passed, and the command exited 0. The run is recorded in ``signoff.csv`` and
described in ``S02_closing_run.rst``. The figures of release 1.0 (run S01) stand
beside them.

.. list-table::
   :header-rows: 1
   :widths: 34 20 28 18

   * - Target
     - Limit
     - Measured in S02, tile / top
     - S01, tile / top
   * - sign-off verdict
     - SIGNOFF PASS
     - PASS / PASS
     - PASS / PASS
   * - project's checks in the closing run
     - every check passes
     - all pass, exit status 0
     - all but the hand-off check
   * - setup at SS, worst mode (sign-off)
     - slack >= 0
     - +60.5 ps / +71.0 ps
     - +59.7 / +77.4 ps
   * - hold at FF, worst mode (sign-off)
     - slack >= 0
     - +14.9 ps / +9.1 ps
     - +14.9 / +9.2 ps
   * - flat timing of the slice, setup at SS / hold at FF, both modes
     - slack >= 0
     - +70.6 ps / +9.1 ps
     - +74.0 / +9.2 ps
   * - hand-off views timed as an integrator would, both levels
     - within 1 ps of sign-off
     - 16 of 16 figures equal to 0.01 ps
     - 1.14 ps off at FF (top only)
   * - tile to top mean clock arrival
     - 40 ps
     - 25.0 ps (SS), 22.6 ps (FF)
     - 20.3 / 13.0 ps
   * - clock skew within a tile / across the slice
     - 80 ps / 100 ps
     - 28.7 ps / 50.4 ps (SS, flat)
     - 27.8 / 51.5 ps
   * - latency, key accepted to result valid
     - 22 cycles
     - 17 cycles
     - 17 cycles
   * - lookups per cycle, back to back
     - 100%
     - 100%
     - 100%
   * - power-virus run, set-up included
     - under 50,000 cycles
     - 7,412 cycles
     - 7,412 cycles
   * - tile outline and utilization after routing
     - 1.25 to 1, 52%, at most 6,700 um2
     - 91.125 x 72.9 um (6,643 um2), 51.45%
     - 51.41%
   * - top outline
     - at most 80,000 um2
     - 400 x 200 um (80,000 um2)
     - the same
   * - channels between tiles
     - 10 um
     - 2.19 um
     - 2.19 um
   * - SLVT share of cells
     - 28%
     - 0.11% / 5.99%
     - 0.11% / 8.06%
   * - flat static IR at 1.2 times virus power, VDD / VSS, worse SRAM bank
     - 3% a rail
     - 0.644% / 0.618% (bank 1), 0.536% / 0.515% at 1.0 times
     - 0.644% / 0.617%
   * - each tile alone, worst of eight bump alignments, 1.2 times, VDD / VSS
     - 3% a rail
     - 0.660% (``u_tile3``) / 0.635% (``u_tile4``)
     - 0.660% / 0.633%
   * - sign-off IR, tile / top share, worst rail
     - 1.0% / 1.5%
     - 0.233% / 1.086%
     - 0.233% / 1.087%
   * - virus run has the highest standard-cell power, busiest window of every run
     - highest at each level
     - margin 2.73 times (tile), 1.09 times (top's own cells), 2.13 times (slice)
     - 2.73 / 1.07 / 2.12 times
   * - scan chains, flops a chain, shift simulation on routed netlists
     - 3,000
     - 18 chains, longest 2,604, all flushed
     - 18 chains, longest 2,604
   * - mutants caught (all modules, control logic)
     - 85% of 30, 70% of 20
     - 30/30, 20/20 / 28/30, 20/20
     - the same
   * - lines and branches covered
     - 90%
     - 100%, 100% / 99.2%, 97.3%
     - the same
   * - final netlist equal to the RTL (equivalence checker)
     - every point proven
     - 835 of 835 / 1,318 of 1,318
     - 835 / 1,318 points
   * - DRC, router markers, global-route overflow
     - none
     - 0, 0, 0 / 0, 0, 3 edges over the adjusted capacity, each with free tracks
     - 0, 0, 0 / 0, 0, 2 edges
   * - placed cells (requirements' estimate about 26,000 a tile, 10,000 for the top's own logic, 218,000 in all)
     - estimate
     - 16,722 / 10,767, and 144,543 in all
     - 16,694 / 11,188, 144,740
   * - hold buffers
     - few
     - 683 / 928
     - 655 / 832

The slice has fewer cells than the requirements estimate at ``ENTRIES`` = 64, the
largest value the plan allows. Each entry's nibble compare maps to a few complex
gates, and the 4,940 flops of a tile are most of its area, so a tile places at 16,722
cells. Nothing was added to reach a size (``doc/plan.rst``, section "Size").

The flat IR loads every instance with its power from the sign-off power tables of the
virus window, and the SRAMs by their access counts in that window. It runs once with
the bank-0 SRAMs loaded, as the virus run does, and once with the bank-1 SRAMs at the
same rates, and the worse case is given. Both worst spots lie on a leaf clock buffer
near a tile's edge on the spine. Bank 1 is worse because its SRAMs stand nearer those
spots and draw on the same bumps, and each SRAM's share is split out by
``make ir-banks`` (``S02_closing_run.rst``, section "SRAM banks in the flat IR").
The virus power account (``make virus-power``) gives the slice 67.485 mW at TT over the
virus window (1,984 cycles): 6.640 mW a tile, 1.167 mW for the top's clock network,
3.214 mW for its other cells and 9.986 mW for the SRAMs by their accesses (an
estimate). The IR analyses load 1.2 times that, 80.982 mW. The top's sign-off power
reads 96.149 mW, because the sign-off command counts each SRAM at its Liberty clock
power and adds the specification's figure for every SRAM of a kind.

Release 1.0
-----------

Release 1.0 is made of the layouts of run S01, built from commit 1674cc6, and the
documents of commit 110d935.

Open items
----------

The README names each of these items in one line. This is their full text as it
stood after S03.

- The sign-off DRC runs the kit's deck on the windows that the sign-off command
  samples (36 of the tile's 80 windows, 160 of the top's 800 at the top), not on the whole GDS.
  ASAP7 has no LVS deck: the sign-off traces the GDS's metal and vias to the cells'
  pins and extracts no device.
- The SRAMs have typical-only timing views, which sign-off derates by 10%. Every
  timing figure through an SRAM, and the SRAMs' power (the specification's 4 mW and
  3 mW an access a cycle), are estimates.
- The sign-off command's own check of the final netlist against the RTL decides
  five compare points of the top (bits of ``u_nexthop.access_word``) by random
  cycles. The equivalence checker proves every point of both levels' final netlists
  (run E01, and the ``signoff-equivalence`` target of S02).
- Two mutants of the top survive, and no port can show either (run M02): an inverted
  reset value of one match flop, whose stray bit dies at the stage-8 valid check,
  and a counter read that writes back the up-to-date count it read. At the tile all
  30 are caught, two of them only by the tile's own bench at its ports, which a
  release does not count.
- The virus power margin at the top's own cells is small (1.09 times in S02), and the
  per-window power model was compared with exact power at the tile only (run F08).
- The ECO stage now extracts and times its result as sign-off does, and its
  one-corner figures equal sign-off's (run F11). Its repair session still loads both
  corners in the router, where the tile's port budgets count from another register
  than in sign-off (outputs 42 ps tighter, inputs 42 ps looser), and the stage does
  not stop on the one-corner figures.
- The integrator's check compares the SS and FF corners. The typical corner's
  hand-off constraints are written in the same way but not compared.
- Until S05 the top's scan shift simulation shifted an empty pattern: the simulator
  (Verilator 5.046) lost the bench's per-chain arrays for more than 16 chains, so every
  chain with a true output passed at any length. The tiles' two-chain runs were not
  affected. Run L06 fixed the bench, and in S06 and S07 all 18 chains of every top were
  flushed.
- Release 1.3: the store's clock gate deepens the tile's tree, and the worst tile's
  registers arrive 39.4 ps after the top's at SS, against the 40 ps allowed between the
  levels. The floorplan stage's own repair runs before the flow bars any cell, so every
  level carries some of the platform's barred fractional-drive cells (1.3's tile 2,652,
  1.0.1's top 270), which passed sign-off's routing and sampled DRC checks. Release
  1.2's tile and top ECO stages read no margins from their settings and repaired
  nothing, as released (run L02). The project's power estimate gives clock nets no wire
  (run L01).
- The top's signal pins are placed by the flow, and no pin table holds them across
  rebuilds: 211 of 248 moved between release 1.0 and 1.0.1 (run S02). The tile's
  pins did not move.
- Release 1.1: the equivalence checker proves the ECO's final netlist in two steps,
  through the resynthesized patched RTL, because the direct proof against the patched
  RTL ended inconclusive (``tools/README.rst``). The patched bench tests each bit of
  the all-ones detect at each source in one bank only, reaches the detect with
  written values at ages 1 to 3 only in ``test=counter_race``, and its four-state
  run covers ``test=lookups`` only. The ECO's bench and design description name
  ``build/castlebar_lpm_eco1/src``, so they read the team build's copy when
  ``BUILD`` points elsewhere. The bench's 12 runs took 38 to 40 s under sign-off on a
  loaded machine, at the 40 s that the sign-off command asks for (S03).

- Release 1.4: the plan's review was made after the first layout runs (D1 to D8 in
  the design review), not before them. The bench never reads back a present entry
  after the writes to the absent entries 48 to 63, and the cases are generated for 48
  entries only (D7). By the top bench alone the tile catches 26 of 30 mutants, the
  least that the bar passes; its survivor (the valid bit of entry 23 stuck at 1 at
  stage 8) and two control survivors of a second draw in ``lpm_nexthop`` have no test
  yet (M03). The top's pin script (``flow/scripts/top_pins.tcl``) asks for the
  south pins on M7 and says so in a comment, while the routed pins of every top are on
  M5, as the pin tables and sign-off hold; the later step that puts them on M5 was not
  traced. The tile views of 1.4 are named ``lpm_tile`` like
  the 64-entry tile's.
- Release 1.3's tile, judged on its patched RTL since S10, catches 27 of 30 mutants
  and 19 of 20 in control logic by the top bench; the survivors (``u_key_pipe.valid[1]``
  stuck at 1, the reset of ``u_key_pipe.valid`` stuck at 0, entry 61's control-field
  write enable with ``selected`` stuck at 1, and entry 54's ``selected`` with
  ``write`` stuck at 1) have no test. Release 1.4's top cells' virus margin over
  other runs' windows is 1.02 times.
- Run F12's cause of 1.3's flat VSS rise, the clock buffer of ``u_cnt_ram0`` 1.13 um
  past its rail's last via stack, was not moved in 1.3.

What make signoff runs
----------------------

``make signoff`` builds every level from a clean checkout to GDS and runs the whole
sign-off of the tile and then of the top, with the project's checks beside and after
them: the figures of both levels against the targets (``make targets``), flat timing
in both modes at SS and FF, flat IR and the eight tile alignments, the virus power
account, the power of every bench run and its busiest windows, the scan shift
simulation, the layout check, the equivalence proofs of the final netlists, the
hand-off constraints and views, the integrator's timing check of both levels and
its bad-input test. It stamps the hand-off with the commit it started from.
``SIGNOFF_FLAGS=--record`` renews ``signoff.csv``. ``make handoff`` collects
the hand-off views with a manifest, and ``make ir-banks`` splits the flat IR's bank
difference by SRAM. Release 1.1's ECO
is built by ``make eco1-final`` on the 1.0.1 build, and ``ECO=castlebar_lpm_eco1``
points the top's targets at it (``eco/castlebar_lpm_eco1/README.rst``). ``make sim`` runs the
testbench and ``make sim-xcheck`` its four-state run. ``build/`` is a link to a folder
outside the checkout and holds everything built.

Test command run time
---------------------

The lanes of ``make ci`` take about 17 minutes on an otherwise idle machine (commit
287985e). A dry run of commit 4c5cf1e, at the lowest priority beside run S02, took
1,355 s and failed the two layout-check steps, because its emptied environment had
no ``FLOW_HOME``. The Makefile now exports it (commit 7ad9b33), and a dry run of that
commit in the same emptied environment passed all 13 steps. It ran at the lowest
priority beside the release runs of S02 and took 1,933 s, which is no measure of its
time alone.
