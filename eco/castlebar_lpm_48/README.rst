Release 1.4: 384-entry derivative
=================================

Release 1.4 is release 1.3's slice with 48 entries a tile, 384 in all, laid out as the
levels ``lpm_tile_48`` and ``castlebar_lpm_48`` on an outline of its own. Its RTL is release
1.3's, that is the frozen sources with the patches of ``eco/castlebar_lpm_eco1`` and
``eco/castlebar_lpm_lp``, and this folder holds the further change as a patch against that
copy. The bench and the model are release 1.3's.

.. list-table:: Patches
   :header-rows: 1
   :widths: 18 22 60

   * - Patch
     - Files
     - Change
   * - ``rtl.patch``
     - ``rtl/lpm_tile.sv``, ``rtl/castlebar_lpm.sv``
     - The tile's ``ENTRIES`` parameter defaults to 48, so the top instantiates each tile
       without a parameter override, and the top's ``ENTRIES`` register reads 48. Entries
       48 to 63 of each tile have no flops, ignore writes, read 0 and never match.

``make d48-source`` copies release 1.3's patched sources to ``build/castlebar_lpm_48/src``,
applies the patch there and puts the bench's vectors for 48 entries (``tests/cases/entries_48``)
in place of the 64-entry ones. The plan's section "Derivative of 384 entries" gives the outline
and floorplan.
