P05: the top's clock tree, the SRAM clocks and the tiles' offset
=================================================================

Level ``castlebar_lpm``, stage clock tree, flat timing of the slice, SS.

The SRAM clock pins are taken off the macro tree and hung on the register tree, each
on a leaf buffer of its own, since two 25 fF SRAM clock pins on one leaf gave 140 ps
of clock slew. The tree builder is bounded to 40 ps of skew, because without a bound
it spends skew on timing, and ``repair_clock_tree -max_skew 40`` runs after the SRAMs
are connected. Hanging the SRAMs on a register-tree net chosen by arrival time (1,974
hold buffers) or one level above the nearest leaf (1,779) was worse and was reverted.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Before
     - After
   * - clk skew at the top's registers
     - 94.7 ps
     - 43.1 ps
   * - skew across the slice (flat)
     - 85.8 ps
     - 48.3 ps
   * - tile to top mean arrival (flat)
     - -6.4 to +42.2 ps
     - -1.8 to +7.6 ps
   * - setup WNS
     - +71 ps
     - +104 ps
   * - hold buffers
     - 1,793
     - 1,479

Before the change, flat timing failed review finding R8 with ``u_tile1`` at +42.2 ps
against the 40 ps limit. Open: about 480 hold buffers sit on scan hops, because the
chains are stitched before the tree exists, and about 300 on SRAM inputs, which are
clocked 20 to 37 ps after the mean at SS against their 50 ps hold.
