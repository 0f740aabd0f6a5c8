H02: the top's abstract opened on the tiles' M6 bands and on M7 over the tiles
=================================================================================

Inputs: copies of the main build's routed top of run P06 (final database and the GDS
that sign-off read in run P08) and of the tile's views of run T09. ``make
slice-views`` ran at commit d4a098b in 27 s, and ``make abstract-test`` at the same
commit.

Cause
-----

The top's abstract was written with every occupied layer bloated over the whole die,
so it closed M1 to M9 everywhere. The tiles' M6 bands, which the tile's own abstract
leaves open, and the M7 tracks that the top leaves free over the tiles were therefore
closed to the chip, although the integration notes offer both.

Fix
---

The abstract is still written closed first. Its M6 and M7 obstructions are then
rebuilt from objects found in the routed database: the eight ``lpm_tile`` instances
with their orientations, the M6 obstructions and M6 pins of the tile's abstract
placed by each instance, and the top's wires, vias and special wires on M6 and M7.
M6 opens inside the bands and M7 over the tiles, less every top shape grown by the
layer's minimum spacing of 32 nm from the technology LEF. All else stays closed.

A check in the same make target reads the new abstract back. It fails on a top shape
of M6 or M7, from the database or from the GDS, that is not closed with that spacing
around it, on a tile shape of the GDS within that spacing of an open area, on a pin
shape of the layout that the abstract lost or changed, on M1 to M5, M8 or M9 open
anywhere, and on M6 or M7 open outside the tiles' reserved areas. It then lists the
tracks over each tile that a wire of minimum width can use from edge to edge. A track
at the very edge of a band or a tile is listed only where that wire fits.

The check passed on the opened abstract::

   abstract pins layout 328 abstract 328 missing 0
   abstract M6 top_shapes 20763 uncovered 0 open_um2 18145.1
   abstract M6 gds_top_shapes 28909 uncovered 0
   abstract M6 gds_tile_shapes 14840 uncovered 0
   abstract M7 top_shapes 15637 uncovered 0 open_um2 35067.4
   abstract M7 gds_top_shapes 15637 uncovered 0
   abstract M7 gds_tile_shapes 0 uncovered 0
   PASS abstract build/castlebar_lpm/slice_views/castlebar_lpm.lef

The abstract holds 247 obstruction rectangles on M6 and 812 on M7, one on every other
layer, and the same 250 pins as before. OpenROAD read it with the technology LEF and
gave no warning.

Check on a bad input
--------------------

One M7 signal wire of ``rp_addr[0]`` over ``u_tile6`` was left out of the shapes
from which the abstract was opened, and the result was checked against the full
layout. Both sources caught it::

   abstract M7 top_shapes 15637 uncovered 1 open_um2 35069.4
   abstract M7 gds_top_shapes 15637 uncovered 1
   FAIL M7 signal shape of rp_addr[0] at (280.448, 44.928) (280.48, 66.592) um is not closed 0.032 um around
   FAIL M7 top shape of the GDS grown by 0.032 um to (280.416, 44.896) (280.512, 66.624) um overlaps the open area

``make abstract-test`` does the same on a small top of 20 x 10 um with one tile. It
passes when the good abstract passes with 29 of 31 band tracks open, and when the
check fails on an abstract opened without one top wire, on one that lost a pin, and
on a GDS with a tile wire in its band.

Tracks before and after
-----------------------

Before, the abstract left no track open. The layout's own free tracks (run P06)
count a track as used only where a shape covers its centre line. The abstract opens
fewer on M7, because the track beside each edge of a strap lies within the spacing.
On M6, two of the 388 band tracks of each tile lie within half a wire width of a
band edge.

.. list-table:: Tracks open over each tile
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Tile
     - M6 band tracks, before
     - M6 band tracks, after
     - M6 band tracks free in the layout
     - M7 tracks, before
     - M7 tracks, after
     - M7 tracks free in the layout
   * - ``u_tile0``
     - 0
     - 386
     - 388
     - 0
     - 909
     - 985 to 993
   * - ``u_tile1``
     - 0
     - 386
     - 388
     - 0
     - 915
     - 985 to 993
   * - ``u_tile2``
     - 0
     - 386
     - 388
     - 0
     - 907
     - 985 to 993
   * - ``u_tile3``
     - 0
     - 386
     - 388
     - 0
     - 908 of 1,428
     - 985 to 993
   * - ``u_tile4``
     - 0
     - 382
     - 384
     - 0
     - 897
     - 975
   * - ``u_tile5``
     - 0
     - 384
     - 386
     - 0
     - 905
     - 983
   * - ``u_tile6``
     - 0
     - 264
     - 266
     - 0
     - 738
     - 816
   * - ``u_tile7``
     - 0
     - 380
     - 382
     - 0
     - 895 of 1,428
     - 975

The M7 tracks are of 1,429 unless stated. In all, the abstract opens 18,145.1 um2 of
M6 and 35,067.4 um2 of M7.

Not checked
-----------

The open areas end at the tiles' edges, and M6 and M7 stay closed over the channels,
the spine and the strips between the tiles and the die edges, as do M5 and M8 over
the whole die. A chip wire therefore cannot reach them yet, and no chip router has
routed through them. The obstructions keep the minimum spacing only, not the
end-of-line spacing of 40 nm of M6 and M7. Cut layers have no obstructions, as
before. The whole hand-off (``make handoff``) and its timing check were not rerun,
because no timing view changed.
