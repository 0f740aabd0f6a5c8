===============================
Castlebar-LPM integration notes
===============================

Castlebar-LPM is delivered to chip integration as one hard block, ``castlebar_lpm``,
400 x 200 um in ASAP7. It contains eight hardened search tiles ``lpm_tile`` in two
rows around a spine that holds the top's logic and four SRAMs. The block routes its
signals on M1 to M7 and its power grid on M1 to M9, and it is fed from VDD and VSS
bumps placed over it. Function, ports and the register map are given in the
Castlebar-LPM specification and the Castlebar-LPM interface specification. These
notes give what an integrator needs beyond them. Release 1.4's 384-entry derivative,
350 x 200 um, differs in outline, pins and bumps (section "384-entry derivative").

Every figure below comes from the closing run S02. S02 built both levels from a
clean checkout of commit 50f5b89 with one ``make signoff``, given
``HANDOFF_RUN=S02``. The whole sign-off passed at the tile and at the top. The same
run then made the project's own analyses, collected the hand-off views of both levels
and read them back as an integrator would, and every one of these checks passed. The
top's insertion delays are taken from its routed clock report, not from its Liberty
views. Sizes, the bump pattern, budgets and corners are fixed by the specification.

These notes describe release 1.1, whose hit counters saturate (Castlebar-LPM
interface specification, section "Lookups"). Release 1.1 is release 1.0.1 with a
functional ECO on the routed top, built and signed off in closing run S03 from
commit ac1f226. Its tiles, their views and GDS are those of 1.0.1, and S03 rebuilt
1.0.1 equal to S02 in every layout, netlist and view. Against 1.0.1 the block keeps
its ports, pins and their order, outline, bumps, supply pins, clock tree and the
place of every cell, so a chip routed to 1.0.1 needs no new routing. The ECO added
174 cells in free sites among the counter registers and rerouted 514 nets. The
following changed from 1.0.1:

- The top's netlist, DEF, GDS, parasitics and Liberty views, and the hand-off
  constraints, which are written from the new layout. The hand-off folder of release
  1.1 is ``build/castlebar_lpm_eco1/handoff`` of S03.
- The top's worst setup slack at SS, now +57.2 ps in the counter loop of bank 1
  (+71.0 ps in 1.0.1). Hold at FF stays +9.1 ps. In S03 the integrator's check of the
  1.1 views gave all 16 figures equal to the sign-off's to 0.01 ps.

Every other figure in these notes is that of S02, which S03 reproduced for 1.0.1,
and holds for 1.1 unless the section names S03. The changes of release 1.0.1 against
release 1.0 (run S01) were these. The block kept its outline, bump sites, supply
pins, tile placement and the tile's pins, and the following changed:

- The constraints are delivered as plain SDC, one file a mode and corner, which an
  integrator's timer reads as they are (section "Hand-off views").
- The tile's ECO stage placed other hold buffers, so the tile's views and the top's
  whole layout were built again. The top's signal pins are placed by the flow, and
  211 of its 248 signal pins moved along their edges (section "Pins"). A chip that
  was routed to the pins of 1.0 must be routed again to those of 1.0.1.
- The top's timing views, abstract and clock insertion delays changed with the new
  layout (sections "Clocks" and "Not checked").

Speed grades
============

Release 1.2 ships the block in two speed grades with the same function, that of
release 1.1. Both are delivered, and an integrator picks one by its clock.

.. list-table:: What differs between the grades
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - 1.125 GHz (release 1.1)
     - 1.25 GHz (release 1.2)
   * - ``clk`` in ``func``
     - 0.889 ns
     - 0.800 ns
   * - levels and configurations
     - ``castlebar_lpm_eco1`` with 1.0.1's ``lpm_tile``
     - ``castlebar_lpm_1250`` with ``lpm_tile_1250``
   * - how the layout was made
     - functional ECO on 1.0.1's routed top
     - synthesized and laid out again at 800 ps
   * - hand-off folder
     - ``build/castlebar_lpm_eco1/handoff``
     - ``build/castlebar_lpm_1250/handoff``
   * - SRAM power in sign-off and IR
     - 4.0 mW a ``fakeram_256x64``, 6.0 mW a ``fakeregfile_128x64``
     - 4.45 mW and 6.67 mW
   * - hand-off constraints
     - ``castlebar_lpm_{func,shift}_{slow,typical,fast}.sdc``
     - the same names, with ``clk`` at 0.800 ns in ``func``

The ports, signal pins with their layers, positions and order, the outline, the bumps
and supply pins, the routing layers, the reset and scan behaviour and the register
map are the same in both grades. The grade's pins come from a committed table taken
from release 1.1's routed top (Castlebar-LPM specification, section "Speed grade
1.25 GHz"), and its sign-off compares its ports, pins, pin order and outline with
1.1's routed top. A chip routed to 1.1 therefore takes the 1.25 GHz grade without new
routing. The key (0.355 ns) and result (0.400 ns) delays are the same in nanoseconds,
so at 1.25 GHz the parser and the next stage keep 89 ps less of their cycle. The views
differ in every timing and power figure, and the grade's cells, nets and placement
are its own. Unless a section names the grade, the figures in these notes are those
of 1.1 at 1.125 GHz.

.. list-table:: The grade's figures for an integrator, closing run S05
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - 1.125 GHz
     - 1.25 GHz
   * - top's worst setup at SS / hold at FF
     - +57.2 / +9.1 ps
     - +98.0 / +5.4 ps
   * - flat slice, setup at SS / hold at FF
     - +56.7 / +9.1 ps
     - +62.1 / +3.9 ps
   * - virus power of the slice at TT
     - 67.491 mW
     - 73.715 mW
   * - flat IR at 1.2 times, worse bank, VDD / VSS
     - 0.644% / 0.618%
     - 0.637% / 0.640%
   * - integrator's check of the hand-off views
     - 16 of 16 equal to sign-off
     - 16 of 16 equal to sign-off

The grade's worst hold at FF in the flat timing is +3.9 ps, from the register port
input ``rp_wdata[0]`` to ``u_regport.held_wdata[0]``, against the hold-side budget of
0 ps from the mean ``reg_clk`` arrival, which the driver of the register port must
keep.

Power-recovered slice
=====================

Release 1.3 ships a third configuration, ``castlebar_lpm_lp`` with ``lpm_tile_lp``,
with release 1.1's function at 1.125 GHz and lower power. It is a drop-in for 1.1:
the ports, signal pins with their layers, positions and order, the outline, the bumps
and supply pins, the routing layers, the clocks, port budgets, reset and scan
behaviour and the register map are the same. Its pins come from the committed table
``flow/castlebar_lpm_lp/pin_table.tsv``, taken from 1.1's routed top, and its sign-off
compares ports, pins, pin order and outline with 1.1's routed top, so a chip routed to
1.1 takes 1.3 without new routing.

Both levels are laid out again. The tile's RTL differs from 1.1's by one clock gate
ahead of the entry store's gates (Castlebar-LPM specification, section "Power
recovery at 1.125 GHz"), which changes no register's loading, and its final netlist
is proven equal both to the patched RTL and to release 1.1's tile RTL. Every view
differs from 1.1's: netlists, DEF, GDS, SPEF, the Liberty views with their timing and
their internal power tables, and the hand-off constraints, which are written from the
new layout into ``build/castlebar_lpm_lp/handoff``. The tile's clock tree is deeper,
so the tile view's clock insertion at SS is 41 ps longer than 1.1's, and the top's
tree takes that into account. The SRAM figures of sign-off and the IR analyses are
1.1's.

.. list-table:: What differs for an integrator, build of closing run S07
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.1
     - 1.3
   * - sign-off ``power_mw`` of the virus window at TT, tile / top
     - 6.640 / 96.156 mW
     - 5.578 / 87.597 mW
   * - the top's own cells, virus window
     - 4.387 mW
     - 4.325 mW
   * - slice account, virus window (tiles, top's cells, SRAMs by access)
     - 67.491 mW
     - 58.933 mW
   * - top's worst setup at SS / hold at FF
     - +57.2 / +9.1 ps
     - +113.0 / +9.5 ps
   * - flat slice, setup at SS / hold at FF
     - +56.7 / +9.1 ps
     - +92.5 / +8.5 ps
   * - worst tile's mean clock arrival after the top's, SS / FF
     - +24.8 / +22.5 ps
     - +39.4 / +12.5 ps
   * - flat IR at 1.2 times, worse bank, VDD / VSS
     - 0.644% / 0.618%
     - 0.631% / 0.746%
   * - integrator's check of the hand-off views
     - 16 of 16 equal to sign-off
     - 16 of 16 equal to sign-off

.. list-table:: Power by group in the virus window, sign-off's tables, build of S07 (mW)
   :header-rows: 1
   :widths: 46 27 27

   * - Group
     - 1.1
     - 1.3
   * - tile: clock root, clock gates and gated branches
     - 1.318
     - 0.876
   * - tile: flop clock pins
     - 1.006
     - 1.003
   * - tile: registers, data side
     - 0.292
     - 0.275
   * - tile: compare logic
     - 1.959
     - 1.445
   * - tile: key isolation gates
     - 1.037
     - 1.253
   * - tile: key distribution
     - 0.794
     - 0.629
   * - tile: hold and repair buffers and the rest
     - 0.232
     - 0.096
   * - top's cells: clock root, gates and branches
     - 1.167
     - 1.126
   * - top's cells: flop clock pins
     - 1.211
     - 1.212
   * - top's cells: key and update distribution
     - 1.349
     - 1.329
   * - top's cells: registers, logic, hold and repair buffers
     - 0.660
     - 0.658

.. list-table:: Busiest window of every bench run, build of S07 (mW)
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Run
     - tile, 1.1
     - tile, 1.3
     - top's cells, 1.1
     - top's cells, 1.3
     - slice, 1.1
     - slice, 1.3
   * - ``test=virus``
     - 6.640
     - 5.578
     - 4.387
     - 4.325
     - 67.492
     - 58.934
   * - ``test=idle_bank``
     - 1.972
     - 1.484
     - 3.456
     - 3.510
     - 26.792
     - 22.968
   * - ``test=reg_reset``
     - 2.003
     - 1.511
     - 3.390
     - 3.425
     - 26.771
     - 22.925
   * - ``test=both_resets``
     - 1.950
     - 1.520
     - 2.903
     - 2.905
     - 21.599
     - 18.172
   * - ``test=lookups``
     - 1.803
     - 1.331
     - 2.932
     - 2.951
     - 21.468
     - 17.750
   * - ``test=counters``
     - 1.695
     - 1.235
     - 2.852
     - 2.865
     - 21.170
     - 17.576
   * - ``test=rewrite``
     - 1.594
     - 1.138
     - 2.506
     - 2.523
     - 19.523
     - 15.930
   * - ``test=core_reset``
     - 1.831
     - 1.371
     - 2.683
     - 2.667
     - 18.470
     - 14.783
   * - ``test=ecc``
     - 1.498
     - 1.053
     - 2.383
     - 2.389
     - 16.562
     - 13.018
   * - ``test=entries``
     - 1.498
     - 1.078
     - 2.016
     - 2.004
     - 14.253
     - 10.883
   * - ``test=counter_race``
     - 1.083
     - 0.680
     - 1.734
     - 1.732
     - 12.967
     - 9.751
   * - ``test=regmap``
     - 0.945
     - 0.545
     - 1.389
     - 1.397
     - 9.004
     - 5.810

The virus run stays the highest at every level: in 1.3 by 2.96 times at the tile, 1.06 at the top's cells and 2.19 at the slice (1.1: 2.73, 1.09 and 2.13).

384-entry derivative
====================

Release 1.4 ships a fourth configuration, ``castlebar_lpm_48`` with ``lpm_tile_48``,
for a lower-cost forwarding pipeline: release 1.3's function with 48 entries a tile,
384 in the slice, at 1.125 GHz (Castlebar-LPM specification, section "Derivative of
384 entries"). It keeps the ports, their sides and layers, the clocks, modes, port
budgets, corners and derates, the reset and scan behaviour, the register map, the
four SRAMs and the 9-bit ``{tile, entry}`` index of releases 1.1 and 1.3. It is port-
and function-compatible with them, but not footprint-compatible: its outline, pin
positions, bump map and supply pins are its own, so a chip that takes it needs its
own floorplan, bumps and routing to the block.

.. list-table:: What differs for an integrator between 1.3 and 1.4
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - 1.3 (``castlebar_lpm_lp``)
     - 1.4 (``castlebar_lpm_48``)
   * - entries a tile / in the slice
     - 64 / 512
     - 48 / 384
   * - ``ENTRIES`` register (0x0001)
     - 64
     - 48
   * - entries 48 to 63 of each tile
     - present
     - absent: writes are ignored, reads return 0, no lookup matches
   * - die
     - 400 x 200 um, 8 x 4 bump sites
     - 350 x 200 um, 7 x 4 bump sites (70,000 um2)
   * - tile
     - 91.125 x 72.9 um, 262 rows
     - 79.65 x 63.72 um, 228 rows
   * - tile origins (column c = 0 to 3)
     - x = 14.256 + 93.312 c; y = 1.08 (MX) and 126.9 (R0)
     - x = 11.232 + 82.512 c; y = 11.28 (MX) and 125.0 (R0)
   * - signal pins
     - release 1.1's, from 1.1's pin table
     - the same 248 ports, edges and layers at positions of its own, from the
       derivative's pin table ``flow/castlebar_lpm_48/pin_table.tsv``
   * - bumps
     - 16 VDD and 16 VSS
     - 14 VDD and 14 VSS
   * - supply pins (M9 pieces under the bumps)
     - 80
     - 70
   * - hand-off folder
     - ``build/castlebar_lpm_lp/handoff``
     - ``build/castlebar_lpm_48/handoff``

The absent entries. The tiles of 1.4 have no flops for entries 48 to 63, so those
entries can't be made valid. Their entry fields ignore writes and read 0 over the
register port, and no key matches them, so ``res_index`` never names an entry
``e`` with ``e mod 64`` of 48 or more. The next-hop words and counters at those indices
remain in the SRAMs and can still be written and read, but no lookup reaches them
(Castlebar-LPM interface specification, section "Register map"). Software that
reads ``ENTRIES`` and writes only entries below it runs unchanged on both.

Outline and placement. The block's origin is the lower-left corner of its die, and the
die is (0, 0) to (350, 200) um. The tile rows stand against the bump lattice rather
than against the die's edges: the lower row's north edge lies at y = 75 um and the
upper row's south edge at y = 125 um, so the spine between the rows is 50 um. The
channels between the columns are 2.862 um wide.

.. list-table:: Hard instances of castlebar_lpm_48
   :header-rows: 1
   :widths: 26 26 28 20

   * - Instance
     - Master
     - Origin (um)
     - Orientation
   * - ``u_tile0`` to ``u_tile3``
     - ``lpm_tile`` (48 entries)
     - (11.232 + 82.512 c, 125.000)
     - R0, ports south
   * - ``u_tile4`` to ``u_tile7``
     - ``lpm_tile`` (48 entries)
     - (11.232 + 82.512 c, 11.280)
     - MX, ports north
   * - ``u_nh_ram0.u_ram``
     - ``fakeram_256x64``
     - (167.184, 79.920)
     - MY
   * - ``u_nh_ram1.u_ram``
     - ``fakeram_256x64``
     - (249.696, 79.920)
     - R0
   * - ``u_cnt_ram0.u_ram``
     - ``fakeregfile_128x64``
     - (279.936, 84.240)
     - R0
   * - ``u_cnt_ram1.u_ram``
     - ``fakeregfile_128x64``
     - (304.560, 84.240)
     - R0

Pins. Each port keeps its edge, layer and pin shape (0.024 um wide, 0.084 um deep).
The positions come from the derivative's own first layout and are held by its pin
table, against which the layout check compares the routed pins.

.. list-table:: Signal pins of castlebar_lpm_48 (from its pin table)
   :header-rows: 1
   :widths: 24 10 10 12 44

   * - Port
     - Bits
     - Edge
     - Layer
     - Position along the edge (um)
   * - ``clk``, ``rst_n``
     - 1 each
     - west
     - M4
     - y = 100.236, 98.604
   * - ``key_valid``, ``key_tag``, ``key_addr``
     - 1, 12, 32
     - west
     - M4
     - y = 77.196 to 81.708
   * - ``res_valid``, ``res_hit``, ``res_tag``
     - 1, 1, 12
     - east
     - M4
     - y = 81.612 to 91.596
   * - ``res_nexthop``
     - 56
     - east
     - M4
     - y = 84.396 to 104.268
   * - ``res_index``
     - 9
     - east
     - M4
     - y = 121.644 to 123.564
   * - ``reg_clk``, ``reg_rst_n``
     - 1 each
     - south
     - M5
     - x = 236.076, 237.708
   * - ``rp_req``, ``rp_we``, ``rp_ack``, ``rp_addr``, ``rp_wdata``, ``rp_rdata``
     - 1, 1, 1, 16, 32, 32
     - south
     - M5
     - x = 230.892 to 238.956
   * - ``scan_en``
     - 1
     - south
     - M5
     - x = 198.828
   * - ``scan_in``, ``scan_out``
     - 18 each
     - south
     - M5
     - x = 12.780 to 260.556, 72.012 to 335.532

The 48-entry tile keeps the tile's 121 signal pins on its long edge at y = 0 on M5,
from x = 1.632 to 76.704 um, with ``clk`` at x = 47.712 um. The tile's views are named
``lpm_tile`` like those of the 64-entry tile, so a chip that holds both
configurations must rename one set.

Bumps. The checkerboard of 50 um keeps its rule on the smaller die: bumps centred at
(25 + 50 i, 25 + 50 j) um for i = 0 to 6 and j = 0 to 3, VDD where i + j is even.
Each bump must land on all supply pins within its 20 um square, as in section "Bumps
and supply pins". The tiles' alignments to the bumps differ: ``u_tile1`` and
``u_tile2`` (and their mirrors ``u_tile5`` and ``u_tile6``) reach only 8.4 to 8.7 um
into one bump column, so one rail feeds them over 368 to 375 um2 of bump squares
against 600 um2 for the outer tiles (Castlebar-LPM specification, section "Derivative
of 384 entries").

.. list-table:: Figures for an integrator, 1.3 (S07) and 1.4 (S08)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.3
     - 1.4
   * - sign-off ``power_mw`` of the virus window at TT, tile / top
     - 5.578 / 87.597 mW
     - 4.670 / 80.356 mW
   * - the top's own cells, virus window
     - 4.325 mW
     - 4.348 mW
   * - slice account, virus window (tiles, top's cells, SRAMs by access)
     - 58.933 mW
     - 51.691 mW
   * - top's worst setup at SS / hold at FF
     - +113.0 / +9.5 ps
     - +116.2 / +9.4 ps
   * - flat slice, setup at SS / hold at FF
     - +92.5 / +8.5 ps
     - +97.3 / +9.4 ps
   * - worst tile's mean clock arrival after the top's, SS / FF
     - +39.4 / +12.5 ps
     - -6.9 / -16.6 ps
   * - flat IR at 1.2 times, worse bank, VDD / VSS
     - 0.631% / 0.746%
     - 0.620% / 0.597%
   * - tile alone, worst placement, 1.2 times, VDD / VSS
     - 0.508% / 0.529%
     - 0.554% (``u_tile6``) / 0.504% (``u_tile2``)
   * - integrator's check of the hand-off views
     - 16 of 16 equal to sign-off
     - 16 of 16 equal to sign-off

The virus window of 1.4 runs from 3,590.260 to 5,353.795 ns of its virus run, 1,984
cycles, in which all 384 entries are valid and match through all eight stages. The
SRAM figures are the same estimates per access as in the other configurations: 3.994 mW
for ``u_nh_ram0`` and 5.992 mW for ``u_cnt_ram0``. The top's sign-off charges each SRAM
its Liberty clock power and the specification's full figure for its kind, so its total
is 28.665 mW over the account of the items. The worst flat drops lie in the spine, at
the row end beside ``u_nh_ram1`` (VDD) and at ``u_nh_ram1`` (VSS), with the lookups on
SRAM bank 1.

Views. ``make GRADE=48 handoff`` collects the derivative's views into
``build/castlebar_lpm_48/handoff``, with the same kinds, file names, modes and corners
as section "Hand-off views" lists, and ``make GRADE=48 handoff-check`` reads them back
as an integrator would. The top's Liberty views hold the derivative's arcs, its
abstract the 350 x 200 um outline with the tiles' M6 bands and the M7 over the tiles
open, and the tile's views the 48-entry tile. Nothing of 1.3's views serves 1.4.

Sections "Routing layers" to "What the integrator must keep" hold for 1.4 with its
own coordinates. Their figures (open tracks, insertion delays, port budgets' reference
registers) are those of 1.1 and were not written out again for 1.4; the derivative's
are in its hand-off folder's ``integration_figures.rpt``.

Hand-off views
==============

``make handoff`` collects the views of both levels into ``build/handoff`` and writes
``build/handoff/manifest.tsv``. The manifest lists each file with its level, kind,
size, SHA-256 checksum, source, run and commit. The run name is taken from the make
variable ``HANDOFF_RUN`` and is ``unrecorded`` unless given (``S02`` here). The
commit comes from git, marked ``+modified`` when tracked files differ from it.
``make signoff`` records the commit at its start and stamps the hand-off with it,
because the run rewrites committed pictures and ``runs/signoff.csv`` before it
collects the views. The manifest of S02 therefore names commit 50f5b890c3cf without
the mark. The target fails on any missing view, and on any view whose checksum differs
from the one that a sign-off report recorded for it. ``integration_figures.rpt`` in
the same folder holds the figures of these notes.

.. list-table:: Views of each level
   :header-rows: 1
   :widths: 16 34 50

   * - Kind
     - Files
     - Made from
   * - GDS
     - ``lpm_tile.gds``, ``castlebar_lpm.gds``
     - the GDS that sign-off read, the top's with the tiles' layout merged
   * - LEF
     - ``lpm_tile.lef``, ``castlebar_lpm.lef``
     - abstracts of the routed levels
   * - Liberty
     - ``<level>_slow.lib``, ``_fast.lib``, ``_typical.lib``
     - timing models of mode ``func``, one session a corner
   * - netlist
     - ``lpm_tile.v``, ``castlebar_lpm.v``
     - final netlists, the top's with each tile as a block
   * - SPEF
     - ``<level>_slow.spef``, ``_fast.spef``, ``_typical.spef``
     - extraction of the routed level with via resistance
   * - SDC
     - ``<level>_<mode>_<corner>.sdc``, six files
     - the constraints of one mode at one corner, as plain SDC

ASAP7 has one set of extraction rules, so the three SPEF files of a level hold the
same extraction. It is made from the routed DEF in OpenROAD, with each via's
resistance from the platform's RC settings. The layout flow's views and the hand-off
use the same files, so the tile's Liberty views, with which the top was laid out and
signed off, are timed on that extraction as well. The ECO stage of each level judges
its repairs on the same extraction.

Each level has constraints for modes ``func`` and ``shift`` at corners ``slow``,
``typical`` and ``fast``. ``make handoff-sdc`` writes them with OpenSTA's
``write_sdc`` from a session that reads what sign-off's timing of that mode and
corner reads, in the same order: the routed DEF, the corner's SPEF and then the
committed constraints of the mode. They hold no variable, loop or call of another
file, and need nothing of the sign-off command. Each port budget names as
``-reference_pin`` the register clock pin that sign-off takes as the mean clock
arrival of the level (section "Port budgets"). That register differs between
corners, so each corner has its own files. The ``typical`` files serve power and IR
analysis. Times are in ps and capacitances in fF, as in the kit's Liberty.

The top's Liberty views are written from its functional constraints without the
driving cells, because a driving cell on a clock port would be counted into every arc.
The timing model leaves out path exceptions given with ``-through`` or ``-to``, so it
can be tighter than the block.

Outline and placement
=====================

The block's origin is the lower-left corner of its die, and the die is
(0, 0) to (400, 200) um. The tile is 91.125 x 72.9 um, with 262 rows of standard
cells. Instances are given at their origin in the top's coordinates.

.. list-table:: Hard instances of castlebar_lpm
   :header-rows: 1
   :widths: 26 26 28 20

   * - Instance
     - Master
     - Origin (um)
     - Orientation
   * - ``u_tile0`` to ``u_tile3``
     - ``lpm_tile``
     - (14.256 + 93.312 c, 126.900)
     - R0, ports south
   * - ``u_tile4`` to ``u_tile7``
     - ``lpm_tile``
     - (14.256 + 93.312 c, 1.080)
     - MX, ports north
   * - ``u_nh_ram0.u_ram``
     - ``fakeram_256x64``
     - (191.808, 80.352)
     - MY
   * - ``u_nh_ram1.u_ram``
     - ``fakeram_256x64``
     - (285.120, 80.352)
     - R0
   * - ``u_cnt_ram0.u_ram``
     - ``fakeregfile_128x64``
     - (320.112, 84.672)
     - R0
   * - ``u_cnt_ram1.u_ram``
     - ``fakeregfile_128x64``
     - (344.736, 84.672)
     - R0

Column c runs from 0 at the west to 3 at the east, and holds ``u_tile<c>`` and
``u_tile<c+4>``. The channels between the columns are 2.187 um wide. The lower row
stands 1.08 um above the south edge and the upper row ends 0.2 um below the north
edge.

Pins
====

Keys, ``clk`` and ``rst_n`` enter on the west edge, results leave on the east edge,
and the register port, its clock and reset, and scan are on the south edge. The
north edge has no pins. Each signal pin is a shape 0.024 um wide, the layer's minimum
width, and 0.084 um deep from the die edge.

.. list-table:: Signal pins of castlebar_lpm
   :header-rows: 1
   :widths: 22 10 10 12 46

   * - Port
     - Bits
     - Edge
     - Layer
     - Position along the edge (um)
   * - ``clk``
     - 1
     - west
     - M4
     - y = 97.740
   * - ``rst_n``
     - 1
     - west
     - M4
     - y = 77.772
   * - ``key_valid``
     - 1
     - west
     - M4
     - y = 80.844
   * - ``key_tag``
     - 12
     - west
     - M4
     - y = 80.076 to 82.092
   * - ``key_addr``
     - 32
     - west
     - M4
     - y = 77.868 to 81.516
   * - ``res_valid``
     - 1
     - east
     - M4
     - y = 81.516
   * - ``res_tag``
     - 12
     - east
     - M4
     - y = 79.884 to 84.108
   * - ``res_hit``
     - 1
     - east
     - M4
     - y = 86.604
   * - ``res_index``
     - 9
     - east
     - M4
     - y = 122.700 to 123.852
   * - ``res_nexthop``
     - 56
     - east
     - M4
     - y = 85.356 to 101.196
   * - ``reg_clk``
     - 1
     - south
     - M5
     - x = 268.620
   * - ``reg_rst_n``
     - 1
     - south
     - M5
     - x = 269.292
   * - ``rp_req``, ``rp_we``
     - 1 each
     - south
     - M5
     - x = 267.852, 264.684
   * - ``rp_addr``
     - 16
     - south
     - M5
     - x = 269.388 to 272.556
   * - ``rp_wdata``
     - 32
     - south
     - M5
     - x = 264.780 to 267.756
   * - ``rp_ack``
     - 1
     - south
     - M5
     - x = 272.652
   * - ``rp_rdata``
     - 32
     - south
     - M5
     - x = 267.948 to 272.748
   * - ``scan_en``
     - 1
     - south
     - M5
     - x = 226.476
   * - ``scan_in``
     - 18
     - south
     - M5
     - x = 15.756 to 295.980
   * - ``scan_out``
     - 18
     - south
     - M5
     - x = 83.628 to 380.172

The tile's 121 signal pins all lie on its long edge at y = 0 on M5, which faces the
spine. In the lower row the mirror puts that edge at the tile's top. Key, write data
and read-back bits sit over the column of their compare stage, from x = 10.4 to
81.2 um, the hit outputs at x = 79.4 to 80.4 um, and ``clk`` at x = 50.976 um.

Bumps and supply pins
=====================

The block has one supply pair. Bumps form a checkerboard at a 50 um pitch, centred at
(25 + 50 i, 25 + 50 j) um for i = 0 to 7 and j = 0 to 3, with VDD where i + j is even
and VSS where it is odd, which gives 16 bumps of each net. The supply pins of
``castlebar_lpm`` are the pieces of the M9 straps under the bumps, each 2 um wide and
20 um tall and centred on its bump's y, 40 for VDD and 40 for VSS. A bump must land on
all supply pins within its 20 um square, because the IR figures below were computed
with the current entering there.

The tile's supply pins are its M6 straps, ten for VDD and ten for VSS, each running
from x = 1.08 to 90.018 um. The top joins them from its M7 straps.

.. list-table:: IR drop at the power-virus load
   :header-rows: 1
   :widths: 46 18 18 18

   * - Analysis and load
     - Limit
     - VDD
     - VSS
   * - flat, the whole slice fed at the bumps, 1.2 times the virus power, worse SRAM bank
     - 3%
     - 0.644%
     - 0.618%
   * - the same at the virus power
     - 2.5%
     - 0.536%
     - 0.515%
   * - tile alone with the top's straps, worst of its eight placements, 1.2 times
     - 3%
     - 0.660%
     - 0.635%
   * - the same at the virus power
     - 2.5%
     - 0.550%
     - 0.530%
   * - sign-off of the top, fed at the bumps, tiles as blocks
     - 1.5%
     - 1.086%
     - 1.014%
   * - sign-off of the tile, fed at its M6 supply pins
     - 1.0%
     - 0.233%
     - 0.220%

The limit of the requirements is 3% at 1.2 times the virus power. At the measured
power it is 2.5%, because static drop is linear in current, and the sign-off limits
share those 2.5% between the levels. The worst flat drop lies at clock buffers of
``u_tile7`` (VDD) and ``u_tile3`` (VSS) with the lookups on the SRAM bank 1, and the
worst tile placements are ``u_tile3`` for VDD and ``u_tile4`` for VSS. The top's
sign-off drop lies at ``u_cnt_ram1``, because sign-off charges every SRAM of a kind
with its full power.

.. list-table:: Power over the virus window at TT
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Power (mW)
     - Source
   * - each tile
     - 6.640
     - tile sign-off
   * - top's standard cells, clock network included
     - 4.381
     - top sign-off
   * - ``u_nh_ram0`` (read in each cycle)
     - 3.994
     - estimate
   * - ``u_cnt_ram0`` (read and written in each cycle)
     - 5.992
     - estimate
   * - slice, as loaded in the flat analysis
     - 67.485
     - account of the items
   * - slice, as charged by the top's sign-off
     - 96.149
     - top sign-off

The virus window runs from 4,710.770 to 6,474.305 ns of the virus run, 1,984 cycles.
The SRAM figures are estimates from the specification's power per access, at the
access rates of the window, because the SRAM views are abstract and typical only.
The bank-1 SRAMs are idle in the virus run, and the flat analysis moves the same
load to them in its second case. The top's sign-off charges each SRAM its Liberty
clock power and the specification's full figure for its kind, so its total is
28.7 mW higher than the account of the items.

Routing layers
==============

The tiles route on M1 to M6 and the top on M1 to M7. M8 and M9 carry only the
block's power grid, M8 horizontal and M9 vertical, with stacked vias at each
crossing.

Each tile leaves four horizontal M6 bands free for the top's key and result buses.
They are M6 routing blockages in the tile and open in its abstract. Each band holds
96 M6 tracks at the 64 nm pitch, 384 of the tile's 1,139, which is 33.7% of its
height.

.. list-table:: M6 bands of lpm_tile
   :header-rows: 1
   :widths: 20 40 40

   * - Band
     - Tile y (um)
     - Top y, upper row / lower row (um)
   * - 0
     - 6.850 to 12.995
     - 133.750 to 139.895 / 60.985 to 67.130
   * - 1
     - 24.535 to 30.680
     - 151.435 to 157.580 / 43.300 to 49.445
   * - 2
     - 42.220 to 48.364
     - 169.120 to 175.264 / 25.616 to 31.760
   * - 3
     - 59.905 to 66.050
     - 186.805 to 192.950 / 7.930 to 14.075

.. image:: images/lpm_tile.png
   :alt: the routed tile with M6 alone over its cells, four empty bands between the straps
   :width: 720

The picture shows the routed tile with M6 alone drawn over its cells. It is made by
``make handoff-picture``. The four reserved bands are the strips without M6 between
the straps.

The block's abstract leaves M6 open inside the tiles' bands and M7 open over the
tiles. It also opens strips that join these areas to the die's edges. Each band
continues on M6 across the channels to the west and east edges, and the M7 over each
tile continues to the nearer edge, north for the upper row and south for the lower
row. Inside all of these areas every shape that the top has on the layer (signal
wires, vias and supply straps) stays closed, with the layer's minimum spacing of
32 nm around it. M1 to M5, M8 and M9 are closed over the whole die, and so are M6
and M7 everywhere else (the spine, the channels outside the bands, and M6 over the
tiles between the bands). The abstract has no obstructions on the cut layers.

The abstract is written by ``make slice-views``. It fails unless every top shape on
M6 and M7, in the routed database and in the GDS, lies inside an obstruction with
that spacing around it, no tile shape of the GDS comes within that spacing of an open
area, every pin of the layout is kept, and no layer is open outside the areas above.
For each tile it then counts the tracks on which a wire of the minimum width of 32 nm
fits along the whole width of the tile (M6) or its whole height (M7) outside every
obstruction.

The present top routes its key and result buses in the spine, so the bands over the
tiles are still almost empty. Over the lower row the top's wires to the south pins use
them, mostly over ``u_tile6``, below which the register port sits. The top's M7 is
taken over the tiles by its vertical supply straps (434 to 442 of the 1,424 M7 tracks
over each tile) and by a few signal wires.

The table below gives the top's wiring over each tile in the routed layout. A track
counts as used where a top shape covers its centre line. One edge of band 2 in the
lower row falls on a track of the top's grid, so the lower row has 383 band tracks.
The abstract can open fewer tracks than the layout leaves free, because a track
beside the edge of a top shape may lie within the spacing.

.. list-table:: Top wiring over each tile
   :header-rows: 1
   :widths: 25 25 25 25

   * - Tile
     - M6 band tracks used, of 384
     - M7 tracks with signal wires
     - M7 tracks left free, of 1,424
   * - ``u_tile0`` to ``u_tile3``
     - 0
     - 0
     - 982 to 990
   * - ``u_tile4``
     - 1
     - 9
     - 973
   * - ``u_tile5``
     - 0
     - 8
     - 981
   * - ``u_tile6``
     - 153
     - 188
     - 794
   * - ``u_tile7``
     - 6
     - 13
     - 977

Clocks
======

``clk`` is the core clock at 0.889 ns and ``reg_clk`` the register port's clock at
5.0 ns, asynchronous to ``clk``. In mode ``shift`` both run at 10.0 ns. The tile's
insertion delay below is the clock tree path of its Liberty views at a 20 ps
transition on the clock port. The top's rows are the clock arrivals at the top's own
registers in the clock report of the routed top, since the top's Liberty views were
not read for them.

.. list-table:: Insertion delay at the clock ports, min to max (ps)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Port
     - SS
     - TT
     - FF
   * - ``castlebar_lpm`` ``clk``
     - 351.0 to 381.8
     - 254.1 to 274.9
     - 198.2 to 215.0
   * - ``castlebar_lpm`` ``reg_clk``
     - 196.6 to 201.9
     - 137.4 to 141.7
     - 103.6 to 108.1
   * - ``lpm_tile`` ``clk``
     - 180.0 to 230.5
     - 131.9 to 165.3
     - 102.3 to 128.8

The top's tree drives each tile's ``clk`` pin early by the tile's insertion delay, so
the mean register arrivals of a tile and of the top differ by at most 25.0 ps at SS
(``u_tile0``, limit 40 ps) in the flat timing of the slice. Clock skew is 30.8 ps
at the top's registers, 27.8 ps within a tile and 50.4 ps across the slice at SS,
against 80 ps within a tile and 100 ps across the slice.

Port budgets
============

A port delay counts from the mean clock arrival at the registers of its level. The
hand-off constraints give it as the clock pin of the register nearest that mean at
the corner, with ``-reference_pin``, so the integrator's timer reads them as they
are. At the top the mean is taken over the top's own 1,606 registers of ``clk``
and 92 of ``reg_clk``. The tiles and SRAMs are blocks and do not count. All inputs
are driven by ``BUFx4_ASAP7_75t_L``. Setup uncertainty is 27 ps and hold uncertainty
8 ps on both clocks in both modes.

.. list-table:: Port budgets of castlebar_lpm
   :header-rows: 1
   :widths: 30 14 14 18 24

   * - Ports
     - Mode
     - Clock
     - Outside delay, max / min
     - Load
   * - ``key_valid``, ``key_tag``, ``key_addr``
     - both
     - ``clk``
     - 0.355 / 0 ns
     - driver only
   * - ``res_*``
     - both
     - ``clk``
     - 0.400 / 0 ns
     - 10 fF
   * - ``rp_req``, ``rp_we``, ``rp_addr``, ``rp_wdata``
     - both
     - ``reg_clk``
     - 2.0 / 0 ns
     - driver only
   * - ``rp_ack``, ``rp_rdata``
     - both
     - ``reg_clk``
     - 2.0 / 0 ns
     - 4 fF
   * - ``scan_en``, ``scan_in`` (bits 0 to 16)
     - ``func`` / ``shift``
     - ``clk``
     - 0.355 / 2.0 ns, min 0
     - driver only
   * - ``scan_out`` (bits 0 to 16)
     - ``func`` / ``shift``
     - ``clk``
     - 0.400 / 2.0 ns, min 0
     - 4 fF
   * - ``scan_in[17]``, ``scan_out[17]``
     - ``func`` / ``shift``
     - ``reg_clk``
     - as the other scan bits
     - 4 fF on the output

In mode ``shift`` the clock periods are 10.0 ns, so the same delays leave far more
room. ``rst_n`` and ``reg_rst_n`` reach only the clearing flops of their reset
synchronizers, bounded by the shorter clock period and without a hold check.

.. list-table:: Port budgets of lpm_tile inside the top
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - Outside delay, max / min
     - Load
     - Left inside
   * - all inputs, scan inputs in ``func`` too
     - 0.45 / 0 ns
     - driver only
     - 0.412 ns to the edge register
   * - all outputs, ``scan_out`` in ``func`` too
     - 0.62 / 0 ns
     - 35 fF
     - 0.24 ns from the output flop's clock
   * - ``scan_en``, ``scan_in``, ``scan_out`` in ``shift``
     - 2.0 / 0 ns
     - 35 fF
     - not a budget that binds

The tile's budgets belong to the block and are met inside it. Flat timing of the
whole slice gives a worst setup slack of +70.6 ps at SS and a worst hold slack of
+9.1 ps at FF in ``func``. The paths that cross a tile's edge keep at least
+100.5 ps of setup slack at SS and +34.9 ps of hold slack at FF.

Resets
======

Each clock domain has an asynchronous, active-low reset, ``rst_n`` for ``clk`` and
``reg_rst_n`` for ``reg_clk``. Each is released by the synchronizer of its domain at
the fourth or fifth rising edge of its clock after the input rises, so the clocks must
run while a reset is released. After power-up, ``rst_n`` is released only after
``reg_clk`` has given at least three rising edges with ``reg_rst_n`` low, since the
register port's synchronizer asserts its reset only on edges of ``reg_clk``. After
that, ``reg_clk`` may stop while the port is idle (``rp_req`` and ``rp_ack`` 0), also
across a core reset; lookups do not depend on it, and the port resumes when it runs.
The tiles leave reset one ``clk`` cycle after the top.

The two resets may be released in either order, and the outcome does not depend on
the order. Keys are accepted from the sixth ``clk`` edge after ``rst_n`` rises. The
register port leaves its handshake hold only while ``reg_clk`` runs, and takes a
request at most 16 ``reg_clk`` edges after the later of the two resets rises. What
each reset alone does to lookups, entries and accesses in flight is given in the
interface specification, section "Resets".

Scan
====

All flops except those of the two reset synchronizers are scan flops, and each
chain holds the flops of one clock domain. The clock gates take ``scan_en`` as their
test enable, so gated flops shift as well.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 28 28 16 28

   * - Chain
     - Ports
     - Clock
     - Flops
   * - tile t, chain 0 (t = 0 to 7)
     - ``scan_in[2t]``, ``scan_out[2t]``
     - ``clk``
     - 2,604
   * - tile t, chain 1
     - ``scan_in[2t+1]``, ``scan_out[2t+1]``
     - ``clk``
     - 2,336
   * - top, core
     - ``scan_in[16]``, ``scan_out[16]``
     - ``clk``
     - 1,602
   * - top, register port
     - ``scan_in[17]``, ``scan_out[17]``
     - ``reg_clk``
     - 88

Shift is entered with both clocks stopped, by setting ``scan_en`` to 1, and both
clocks then run at up to 100 MHz. ``scan_en`` changes only while both clocks are
stopped, and it is set back to 0 to leave shift. Each chain gives its input bit
back at its output after as many shifts as it holds flops, without inversion. The
scan shift simulation on the routed netlists passes a pattern through all 18 chains
in 3,180 shifts at 10.0 ns.

Corners and derates
===================

.. list-table:: Corners of the views
   :header-rows: 1
   :widths: 16 30 54

   * - View
     - Corner
     - Use
   * - ``_slow``
     - SS, 0.63 V, 100 C
     - setup
   * - ``_fast``
     - FF, 0.77 V, 0 C
     - hold
   * - ``_typical``
     - TT, 0.70 V, 25 C
     - power and IR drop

The constraints set 5% on-chip variation derates, early and late, on cells and nets.
The SRAMs have typical views only, which are used at all corners, so their cells
carry 10% derates (0.90 early, 1.10 late). Timing figures through an SRAM are
therefore an estimate on a typical-only model.

The kit's clock gates (``ICGx*``) pass the clock in their Liberty only under a
condition on their enables. With ``scan_en`` held at 1 in mode ``shift``, OpenSTA
then leaves the gated flops untimed. An integrator's session must read the
sequential libraries without that condition (``when : "(ENA) + (!ENA * SE)";``), as
the hand-off constraints' session and the timing check below do.

Timing check of the views
=========================

``make handoff-check`` times both levels as an integrator would. For each level, each
of SS and FF and each mode it opens a fresh OpenSTA session with the level's hand-off
netlist and SPEF and the hand-off constraints of that mode and corner. At the top
every tile is timed by the tile's hand-off Liberty view. The sessions read the
hand-off folder and the kit's libraries and nothing else, the kit's sequential
libraries as copies made at run time without the clock gates' condition (section
"Corners and derates"). The check fails a constraint file that sources another file,
calls the sign-off command's mean-arrival helper, reads an environment variable or
leaves a port budget without a reference pin. It also fails a session into which the
constraints bring that helper, or in which a clock stays ideal. It compares the worst
setup and hold slacks of the eight sessions with the figures of the level's sign-off
report, and fails if any differs by more than 1 ps or is missing.

In run S02 all 16 figures equal the sign-off's to 0.01 ps.

.. list-table:: Worst slacks from the hand-off views and from sign-off, run S02 (ps)
   :header-rows: 1
   :widths: 18 10 10 16 16 15 15

   * - Level
     - Mode
     - Corner
     - Setup, views
     - Setup, sign-off
     - Hold, views
     - Hold, sign-off
   * - ``lpm_tile``
     - ``func``
     - SS
     - +60.50
     - +60.50
     - +39.89
     - +39.89
   * - ``lpm_tile``
     - ``func``
     - FF
     - +155.88
     - +155.88
     - +14.91
     - +14.91
   * - ``lpm_tile``
     - ``shift``
     - SS
     - +7,754.56
     - +7,754.56
     - +39.89
     - +39.89
   * - ``lpm_tile``
     - ``shift``
     - FF
     - +7,860.96
     - +7,860.96
     - +14.91
     - +14.91
   * - ``castlebar_lpm``
     - ``func``
     - SS
     - +70.95
     - +70.95
     - +18.97
     - +18.97
   * - ``castlebar_lpm``
     - ``func``
     - FF
     - +287.09
     - +287.09
     - +9.05
     - +9.05
   * - ``castlebar_lpm``
     - ``shift``
     - SS
     - +7,582.26
     - +7,582.26
     - +18.97
     - +18.97
   * - ``castlebar_lpm``
     - ``shift``
     - FF
     - +7,782.97
     - +7,782.97
     - +9.05
     - +9.05

``make handoff-check-test`` shows that the check fails on constraints that need the
helper. It runs the check of the top on a copy of the hand-off folder whose constraint
files are the committed constraints of the top under the hand-off names. In run S02
the check failed on that copy, as it must: the file check refused each file because it
sources another one, and each of the four sessions stopped because its constraints
brought in the helper.

What the integrator must keep
=============================

- No wire, cell or fill of the chip inside the block's outline on M1 to M5, M8 and
  M9, nor on M6 and M7 outside the areas that the block's abstract leaves open. Those
  areas are the tiles' M6 bands, the M7 over the tiles and the strips from them to
  the die's edges, less the top's own shapes there.
- The spacing rules of M6 and M7 between a chip wire in an open area and the
  abstract's obstructions, which stand for the top's wires, vias and straps there and
  keep only their minimum spacing around them.
- A chip wire through the block only on tracks that the abstract leaves open,
  entering a band on M6 from the west or east edge and the M7 over a tile from the
  north edge (upper row) or the south edge (lower row).
- Bumps at the sites above, each landing on the block's M9 supply pins within its
  20 um square. Another bump pattern needs a new IR analysis.
- M8 and M9 over the block for its power grid only.
- After power-up, at least three rising edges of ``reg_clk`` with ``reg_rst_n`` low
  before ``rst_n`` is released; both clocks running while the resets are released;
  ``scan_en`` changed only with both clocks stopped.
- Room outside the west and east edges for M4 wires to the key and result pins, and
  outside the south edge for M5 wires to the register port and scan pins.

Not checked
===========

The timing check compares SS and FF only. The ``typical`` hand-off constraints are
written in the same way, but their timing was not compared with the sign-off's TT
figures. The top's Liberty views are written by the router from the committed
constraints, which find the mean clock arrival at run time, and the router's form of
that search chooses another reference register than sign-off's (run H03). Their arcs
were compared neither with the block's timing nor with the paths of the hand-off
constraints, and the top's insertion delays were not read from them.

In run S02 the abstract's check passed. It leaves 230 to 383 of each tile's M6 band
tracks open (``u_tile6``, over the register port's wiring, keeps 230) and 716 to 912
of the 1,424 M7 tracks over each tile (``u_tile6`` again the fewest).

The open abstract is checked only by the project's own script against the routed
database and the GDS. No tool of a chip flow has read the abstract with the strips
to the die's edges, and no chip router has routed through its open areas. The check
counts the open tracks over each tile, not whether a track stays open all the way to
the edge. The obstructions are grown by the layers' minimum spacing of 32 nm only,
not by the end-of-line spacing of 40 nm that the technology LEF gives for M6 and M7.
The abstract has no obstructions on the cut layers, so a chip via in an open area is
kept from the top's vias only by the metal obstructions around them.

Apart from the timing check in OpenSTA, the views were not read into any tool of a
chip flow. The SRAM power and every timing figure through an SRAM rest on abstract,
typical-only SRAM views and are estimates.
