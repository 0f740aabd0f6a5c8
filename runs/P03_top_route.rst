P02 to P04: routing the top
===========================

Level ``castlebar_lpm``, stages placement to detailed route, SS.

Flow-mode timing (P02). The flow leaves ``scan_en`` free so that shift paths get hold
repair, and at placement the top failed by -141.5 ps (TNS -3,718 ps), every path
starting at ``scan_en`` and fanning out to about 1,700 flops and the eight tiles. A
flow-only constraints file gives ``scan_en`` a nine-cycle setup window, no wider than
the one sign-off times in shift mode. Flow-mode WNS and TNS went to 0.

Global-route overflow (P03). Each step below was judged at global route.

.. list-table::
   :header-rows: 1

   * - Change
     - Cause found
     - Overflowed edges
   * - first floorplan
     - each next-hop bank sat over a tile pin field, with 22 to 25 M5 tile pins a row
       reached through 2 to 4 um gaps
     - 14
   * - banks moved between the tile pin fields
     - the hotspot moved to ``u_nh_ram0``'s pin edge beside tile 1's outputs
     - 65
   * - ``u_nh_ram0`` mirrored (MY), both banks facing the logic between them
     -
     - 11
   * - soft blockages above and below each bank
     - logic there used up their M2 and M4 tracks
     - 25
   * - register port and its pins moved from column 1 to the middle of column 2
     - its registers piled up at a bank's corner
     - 20, 12 after repair
   * - the tile's routed abstract (run T09)
     - it gives 4.36 M routing tracks against 4.00 M
     - 0

Part of the final 0 comes from the tile's new abstract. Raising a bank by 1.728 um
(38 edges) and dropping the register-port region (24 edges) were tried and reverted.

Detailed route (P04). The first route left 656 markers, all at the pin edges of the
two counter banks: M5 stubs dropped into the 0.1 um strip between the register file's
M4 pins and its M4 obstruction, shorting neighbouring pins. An M5 obstruction over
that strip gave 0 markers. Moving the M5 strap offset from 0.27 to 0.54 um changed
nothing (674 markers) and was reverted.
