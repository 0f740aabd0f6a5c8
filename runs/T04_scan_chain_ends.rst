T03 and T04: where the tile's scan chains end
============================================

Level ``lpm_tile``, stage placement, SS, ``func`` with ``scan_en`` free, ideal clock.

Run T03 stitched the two chains as a lower and an upper half of the tile. Its worst
paths were the scan outputs against their 0.62 ns output budget and 35 fF load::

   scan_out[1]   slack -141.2 ps
   scan_out[0]   slack  -70.7 ps
   TNS                  -211.9 ps

The chain ends lay about 75 um from the south pins. Run T04 splits the flops into a
west and an east half, runs each chain from the north edge down so that it ends at the
south edge, and moves ``scan_out[0]`` to column 4, beside the end of its chain.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - T03
     - -141.2
     - -211.9
     - not read
   * - T04
     - +20.4
     - 0
     - +19.3

The ten worst paths of T04 are all output ports (``rbk_data`` and the scan outputs),
and the compare stages are far from critical, so the RTL needs no re-pipelining.
