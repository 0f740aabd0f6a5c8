D01 to D04: first layouts of the 384-entry derivative
=====================================================

The derivative's levels were laid out in the team build, the tile once and the top four
times, from the scripts that had built releases 1.0.1 to 1.3 at 400 x 200 um. Each run
below names what it stopped on or measured and what the next one changed.

D01: the tile
-------------

Synthesis of the 48-entry tile gave 10,923 cells (3,764 registers) in 1,969.2 um2. The
outline follows from release 1.3's growth to 3,260 um2 of routed cells and taps, as the
plan's section "Derivative of 384 entries" derives it: 79.65 x 63.72 um, 228 rows.

.. list-table:: lpm_tile_48, routed
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - D01
     - release 1.3's tile
   * - cells
     - 12,715
     - 17,238
   * - cell area (um2)
     - 2,447
     - 3,232
   * - utilization after placement / routing
     - 49.5% / 51.79%
     - 49.1% / 51.80%
   * - SLVT
     - 0.17%
     - 3.25%
   * - sign-off setup / hold (ps)
     - +28.2 / +12.4
     - +65.7 / +15.2
   * - sign-off power over the virus window (mW)
     - 4.670
     - 5.578
   * - barred cells at floorplan, place, tree, ECO, final
     - 0, 0, 0, 0, 0
     - 2,786, 2,691, 2,652, 2,652, 2,652

The worst setup path runs from a read-back register to its port, through the 35 fF
output load::

   u_entries.rbk_data[6]$_DFF_P_/QN   91.6   358.2
   output115/Y (BUFx3_ASAP7_75t_R)    105.7   484.0
   output external delay             -620.0   515.9
   slack (MET)                                 28.2

The first ECO stage read no margins and no barred cells, because the stage reads them
from the level's own settings file and the derivative's file only included release
1.3's. It repaired nothing, so the layout did not change when the settings were written
again in the derivative's file. Sign-off passed with 27 checks (``signoff run
signoff/lpm_tile_48.toml --record``).

D02: the top's first floorplan and layout
-----------------------------------------

The first floorplan stopped in macro placement::

   [ERROR FLW-0965] u_nh_ram0.u_ram needs 16.720 um between the pin fields of columns 1 and 2, which leave 16.632 um

The 48-entry tile's pin-free ends leave 88 nm too little beside a 2.43 um channel. The
geometry script now widens the least channel to what a next-hop bank and its halos need
between two pin fields, one 0.432 um grid step here (2.862 um). The released tiles'
channels do not change.

The first layout placed its pins with the flow's own pin script (the sides, layers and
regions of ``castlebar_lpm``), and ``scripts/pins/pin_table.py`` wrote its 248 signal pins
to the derivative's table. Setup +105.8 ps at SS, hold +10.2 ps at FF, no global-route
overflow. The tiles' registers arrived +17.8 to +37.3 ps after the top's at SS:

.. list-table:: Tile-to-top offset at SS by the tile's clock leaf (D02)
   :header-rows: 1
   :widths: 30 40 30

   * - Tiles
     - Leaf
     - Offset (ps)
   * - ``u_tile0``, ``u_tile1``, ``u_tile4``, ``u_tile7``
     - LVT (BUFx4, BUFx3)
     - +35.0 to +37.3
   * - ``u_tile2``
     - LVT
     - +32.3
   * - ``u_tile3``, ``u_tile5``, ``u_tile6``
     - SLVT
     - +17.8 to +22.4

D03: pins from the table, SLVT tile leaves
------------------------------------------

Each tile's ``clk`` pin hangs on a leaf buffer of its own, so every tile leaf takes the
SLVT cell of its size after the tree (``flow/scripts/top_tile_clock.tcl``, five cells
swapped). The worst offset fell to +28.5 ps at SS and +9.9 ps at FF, slice skew 70.3 ps.

The tile-alone IR analysis at this floorplan stopped on three of the lower tiles::

   FAIL 2 of 232 VDD vias of the top miss the tiles' M6 straps; the tile layout differs from the abstract that the top was built with

The vias were the grid builder's own. The 50 um spine leaves 3.84 um of rows under each
next-hop bank and 2 um over it, and the spine's M6 pair nearest to the bank fell in the
bank grid's 1.08 um halo. The builder found those rows cut off and fed them through M5
straps run down the tile channels at x = 175.8 and 256.8 um to y = 20.16 um, and M6
straps across the lower tiles' reserved bands at y = 20.304 um. The analysis caught the
M6 to M7 vias on those straps over ``u_tile5``, ``u_tile6`` and ``u_tile7``.

D04: bank grid without a halo above and below
---------------------------------------------

The next-hop banks' grid keeps its 1.08 um halo at the sides and none above and below
(``NEXT_HOP_GRID_HALO``), so the spine's M6 pairs at 79.144 and 122.344 um stay and reach
the rows beside the banks. No strap of the top lies outside the spine on M5 or M6 any
more. The released tops keep their halo.

The new tree put both of ``u_cnt_ram0``'s clock pins on different leaves, and the tree
hook stopped when it made a second leaf buffer of the same name. Every clock pin of one
SRAM now joins the leaf chosen for its first pin. In the released tops the pins of
each SRAM already shared a leaf.

.. list-table:: castlebar_lpm_48 by run (flow's figures; sign-off at D04 in its record)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - D02
     - D03
     - D04
   * - setup at SS / hold at FF (ps)
     - +105.8 / +10.2
     - +91.9 / +10.2
     - +116.2 / +9.4
   * - tile-to-top offset at SS (ps)
     - +17.8 to +37.3
     - +18.3 to +28.5
     - -7.7 to +2.2
   * - tile-to-top offset at FF (ps)
     - -0.9 to +13.3
     - -0.7 to +9.9
     - -15.8 to -6.3
   * - slice skew at SS / FF (ps)
     - 79.2 / -
     - 70.3 / 32.2
     - 50.4 / 35.0
   * - cells / hold buffers
     - 10,763 / 924
     - 10,790 / 934
     - 11,104 / 1,204
   * - SLVT
     - 8.24%
     - 8.52%
     - 8.05%

The tile-alone analysis of D04 passes in all eight placements. At 1.2 times the virus
power the worst VDD drop is 0.554% in ``u_tile6`` and the worst VSS drop 0.504% in
``u_tile2``, against 3%. ``u_tile1`` and ``u_tile5``, which have the least feed area on
one rail (368 um2), are not the worst. The layout check passed on both levels with no
barred cell at any stage.

After the geometry change and again after the bank halo and leaf changes, the release
scripts built releases 1.0.1 to 1.3 in a separate build, and the seven routed DEFs have
the digests of closing run S07.

Sign-off of D04's layout
------------------------

D04's layout was built again from commit 76effc4 in a fresh team build (D04's build was lost
with the machine's cache), where the flow's figures and the tile's recorded rows came
out equal to D04's, and signed off there with ``--record``. The
top's first run was started beside the tile's, before the tile's run had written its
report, and failed ``power``, ``ir`` and ``levels`` on the missing tile report::

   error run: macro.report: there is no file build/lpm_tile_48/signoff_full/report.json

Run again after the tile's had ended, it passed (``SIGNOFF PASS castlebar_lpm_48: 29
passed``): setup +116.2 ps, hold +9.4 ps, sign-off power 80.356 mW, sign-off IR 1.163%,
mutants 28 of 30 and 20 of 20, lines 99.2% and branches 97.4%. The tile's run passed
with 27 checks (setup +28.2 ps, hold +12.4 ps, 4.670 mW, IR 0.193%, mutants 29 of 30
and 20 of 20, 26 of 30 by the top bench alone). ``make signoff`` starts a top's run only
after its tile's.

The project's checks of ``GRADE=48`` then ran on that build and passed: the targets
(skew 19.6 ps in the tile and 33.0 ps across the slice, tile offsets -6.9 ps at SS and
-16.6 ps at FF against 30 ps, SLVT 0.17% and 8.05%, utilization 51.79%), flat timing
(+97.3 ps setup at SS, +9.4 ps hold at FF), flat IR (0.620% VDD and 0.597% VSS at 1.2
times, bank 1), the IR banks and maps, the tile-alone IR, the virus account (51.691 mW),
the power of every bench run at the tile, the hand-off views and the integrator's check
(8 of 8 figures of each level within 1 ps) with its bad-input test, the power account,
scan shift (18 chains) and equivalence (646 of 646 compare points at the tile, 1,318 of
1,318 at the top). The power-windows check was stopped unfinished there to free the
machine for closing run S08, which ran it.

Not checked in these runs: more than one placement seed.
