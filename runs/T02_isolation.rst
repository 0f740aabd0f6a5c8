T02: keeping the compare stages' operand isolation
==================================================

Level ``lpm_tile``, stage synthesis, 64 entries.

The key nibble into each entry's compare is ANDed with that entry's previous match
bit, so the compare gates of a mismatched entry hold still. The AND does not change
the match result, and the first synthesis (run T01) removed all 2,048 of them: the
key flops fed the complex compare gates (OA331, OA332, AO221) directly and no net
``key_isolated`` was left.

The synthesis script now holds the nets ``*key_isolated*`` (don't touch), and the
floorplan hook holds them again against the repair steps. Every isolation net is
present in the placed and routed tile.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Area (um2)
     - Isolation nets
   * - T01
     - 14,655
     - 2,549.6
     - 0
   * - T02
     - 15,266
     - 2,734.7
     - 2,048

The hold depends on the net name ``key_isolated`` in ``lpm_tile_stage``. A rename
would silently drop the isolation, and no check watches for it.
