Release 1.3: power recovery
===========================

Release 1.3 is release 1.1's slice with its power recovered, laid out again as the
levels ``lpm_tile_lp`` and ``castlebar_lpm_lp``. Its RTL is release 1.1's, that is the
frozen sources with the patches of ``eco/castlebar_lpm_eco1``, and this folder holds
the one further change as a patch against that copy. The bench, its vectors and the
model are release 1.1's.

.. list-table:: Patches
   :header-rows: 1
   :widths: 18 22 60

   * - Patch
     - Files
     - Change
   * - ``rtl.patch``
     - ``rtl/lpm_tile_entries.sv``
     - A clock gate ahead of the 192 clock gates of the entry store, enabled by
       ``update_write`` or ``reset``. Every store gate's enable needs one of the two,
       so each register loads in the same cycles as before, and the store gates'
       clock pins are still in cycles without a write or a reset. Both levels pass
       the clock while ``scan_en`` is set.

``make lp-source`` copies release 1.1's patched sources to
``build/castlebar_lpm_lp/src`` and applies the patch there. The plan's section "Power
recovery at 1.125 GHz" gives the account that calls for it.
