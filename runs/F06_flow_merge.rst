F06: one ECO script and one scan swap for both levels
=====================================================

Levels ``lpm_tile`` and ``castlebar_lpm``, stages floorplan and ECO, 8 threads.

The tile and the top each had their own ECO script and their own scan swap, and the
copies differed only in the names of their environment variables, their message
numbers and two rules of the top's swap. ``flow/scripts/eco.tcl`` now serves both
levels. It takes its constraints (``ECO_SDC``) and report folder (``ECO_REPORTS``)
from the make rule, and its barred cells and repair margins from the level's
``config.mk``. ``flow/scripts/scan_swap.tcl`` serves both floorplans. It skips hard
macros, keeps the reset synchronizers' flops plain and reads the level's
constraints again after the swap, from ``LEVEL_SDC``, which each ``config.mk`` now
exports. At the tile the first two rules match nothing and the second read of the
constraints changes nothing, as the table shows.

The first floorplan of the merged swap read the constraints from ``SDC_FILE`` and
stopped at both levels, because the flow does not pass that variable to its
floorplan stage. ``LEVEL_SDC`` was added for this reason.

Comparison
----------

The merged ECO ran on copies of the routed databases of commit ccfb407 (``make -o
build/lpm_tile/5_2_route.odb tile-eco``, and ``top-eco`` likewise), with the
previous build's router report and tile views. The floorplans ran from that build's
synthesized netlists and tile views (``make tile-floorplan``, ``make top-floorplan``,
with ``-o`` on the netlists and the tile abstract so that neither was rebuilt). Each
result was compared with the previous build as DEF, written from the database,
together with the written constraints and the ECO reports.

.. list-table::
   :header-rows: 1

   * - Figure
     - ccfb407, tile
     - merged, tile
     - ccfb407, top
     - merged, top
   * - ECO setup WNS before / after (ps)
     - 18.4 / 18.4
     - 18.4 / 18.4
     - 104.2 / 104.2
     - 104.2 / 104.2
   * - ECO hold WNS before / after (ps)
     - 7.4 / 10.3
     - 7.4 / 10.3
     - 1.6 / 5.9
     - 1.6 / 5.9
   * - hold buffers added, cells resized
     - 275, 0
     - 275, 0
     - 63, 0
     - 63, 0
   * - router markers before / after
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - ECO DEF, ECO constraints
     - 18,205 components
     - identical
     - 14,204 components
     - identical
   * - flops swapped, reset synchronizer flops kept
     - 4,940, 0
     - 4,940, 0
     - 1,690, 8
     - 1,690, 8
   * - floorplan components, masters, pins
     - 15,466, 57, 123
     - 15,466, 57, 123
     - 7,702, 116, 250
     - 7,702, 116, 250
   * - floorplan DEF, floorplan constraints
     - reference
     - identical
     - reference
     - identical

Identical DEF means that every instance name, master, placement, net and pin
matches, so the count of each master and the names of the swapped flops match too.
The path reports of the ECO (``route_paths.rpt``, ``route_hold.rpt``) and its
router report are byte for byte the same. The logs differ only in run times and in
three messages. The top's ECO now reports its figures as FLW-0945 (FLW-1101
before), and the last line of its ``eco_summary.rpt`` reads ``repaired 1``
(``changed 1`` before). The top's swap now reports as FLW-0904 (FLW-0984 before).
The tile's swap message now ends with ``0 reset synchronizer flops kept``. Nothing
in the project reads these messages or that line.

Two variants of the merged swap were run once on the top's floorplan to show that
its rules matter and that the comparison sees a change. Without the reset
synchronizer rule, the swap stops at the four asynchronous catch flops with
FLW-0903::

   flops without a scan twin: {u_core_reset_sync.catch_first$_DFF_PN0_ (DFFASRHQNx1_ASAP7_75t_R)} ...

Without the second read of the constraints, the floorplan DEF is still the same but
its written constraints keep 12 of the 23 timing exceptions (the register port's
crossing bounds and hold exceptions into its synchronizers and from its held data
are lost), and the constraint comparison fails with 225 lines
of difference.

Not checked
-----------

No stage after the floorplan ran on the merged swap's output, and no stage after
the ECO ran on its database. Because both outputs match the previous build exactly,
placement, the clock tree, routing, the final stage and sign-off were not rerun.
The equivalence check and the early sign-off were not rerun. The continuous
integration flow was not run on this change.
