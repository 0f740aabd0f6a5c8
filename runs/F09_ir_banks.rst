F09: static IR at 1.2 times the virus power, with each SRAM bank loaded
=======================================================================

Inputs: the routed top and tile and the power tables of runs F02 and F03 (the tile's
sign-off power table in every tile, the top's own, and the SRAM accesses of the virus
window). Commands: ``make flat-ir tile-ir ir-maps`` at commit 27de637, with the maps
generator of commit 03958e5.

Cause
-----

The flat and per-tile analyses judged the drop at the measured virus power against
2.5%, the specification's 3% scaled back by 1.2. That meets the requirement only by
way of linearity, and the requirement names 1.2 times the virus power. The flat
analysis also loaded only ``u_nh_ram0`` and ``u_cnt_ram0``, because the virus run
sends every lookup to index 0. A workload whose hits fall in tiles 4 to 7 (index 256
and up) uses bank 1, whose SRAMs sit elsewhere in the spine under other bumps.

Fix
---

Each analysis now sets every instance to 1.2 times its measured power, solves both
rails and judges them against 3%. It then sets the powers anew at 1.0 times and
solves again, and that drop is reported beside the judged one. The flat analysis
runs twice. The second case moves the virus run's access rates to ``u_nh_ram1`` and
``u_cnt_ram1`` (0.999 and 1.997 accesses a cycle, 3.99 and 5.99 mW) and leaves bank
0 idle, and the worse case of each rail is reported. Each report line now gives the
drop in mV and percent, the node's x and y, its layer, the instance whose pin it is,
the tile, SRAM or top logic under it, and the rail's current. The power tables stay
make variables, so a corrected table replaces the present one without a script
change.

Lines from ``build/analysis/ir_flat/worst.rpt`` and ``ir_tiles/worst.rpt``::

   worst VDD flat bank1 x1.2 0.576% 4.04 mV x1 0.480% 3.36 mV at (309.528, 101.250) um M1
     instance clkbuf_0__02295_ block top current 111.11 mA x1.2, 92.59 mA x1
   worst VSS flat bank1 x1.2 0.591% 4.14 mV x1 0.492% 3.45 mV at (285.228, 64.530) um M1
     instance u_tile6/rebuffer248 block u_tile6 current 111.11 mA x1.2, 92.59 mA x1
   worst VDD u_tile1 virus x1.2 0.615% 4.30 mV x1 0.512% 3.59 mV at (192.159, 135.540) um M1
     instance u_tile1/u_key_pipe.shift\[5\].key\[11\]$_DFF_P_ block u_tile1 current 11.36 mA x1.2, 9.47 mA x1
   worst VSS u_tile4 virus x1.2 0.650% 4.55 mV x1 0.541% 3.79 mV at (97.740, 64.530) um M1
     instance u_tile4/rebuffer248 block u_tile4 current 11.36 mA x1.2, 9.47 mA x1

Figures
-------

Drop in percent of the 0.7 V supply, with mV in parentheses. The limit is 3% at 1.2
times. Before is runs F02 and F03, which loaded bank 0 only and judged 1.0 times
against 2.5%.

.. list-table::
   :header-rows: 1
   :widths: 26 16 16 16 26

   * - Analysis, rail
     - before, 1.0 x
     - after, 1.0 x
     - after, 1.2 x
     - worst place at 1.2 x
   * - flat, bank 0, VDD
     - 0.455 (3.18)
     - 0.455 (3.18)
     - 0.546 (3.82)
     - (192.16, 135.54) um, M1, key pipe flop of ``u_tile1``
   * - flat, bank 0, VSS
     - 0.484 (3.39)
     - 0.484 (3.39)
     - 0.581 (4.07)
     - (316.06, 117.18) um, M1, clock buffer of ``u_cnt_ram0``, top logic
   * - flat, bank 1, VDD
     - not run
     - 0.480 (3.36)
     - 0.576 (4.04)
     - (309.53, 101.25) um, M1, ``clkbuf_0__02295_``, top logic between
       ``u_nh_ram1`` and ``u_cnt_ram0``
   * - flat, bank 1, VSS
     - not run
     - 0.492 (3.45)
     - 0.591 (4.14)
     - (285.23, 64.53) um, M1, ``rebuffer248`` of ``u_tile6``, 16 um below the west
       end of ``u_nh_ram1``
   * - tile alone, worst alignment, VDD
     - 0.512 (3.59)
     - 0.512 (3.59)
     - 0.615 (4.30)
     - ``u_tile1`` (upper row, R0), (192.16, 135.54) um, M1, key pipe flop
   * - tile alone, worst alignment, VSS
     - 0.541 (3.79)
     - 0.541 (3.79)
     - 0.650 (4.55)
     - ``u_tile4`` (lower row, MX), (97.74, 64.53) um, M1, ``rebuffer248``

The flat analysis draws 64.8 mW at 1.0 times in both bank cases, so each rail
carries 92.6 mA, and 111.1 mA at 1.2 times. A tile alone draws 6.63 mW, 9.47 mA and
11.36 mA. Bank 1 is the worse case on both rails, by 0.030 points on VDD and 0.010
on VSS. All checks pass, with the worst margin 2.35 points on the tile's VSS.

The 1.0 times solution reproduces F02 and F03 to the last digit, and every 1.2 times
drop is 1.2 times its 1.0 times drop. Static drop is linear in the load, so a
workload that splits its lookups between the two banks drops at each node by an
average of the two cases, which therefore bound it.

The drop maps of both rails are ``doc/images/ir_flat_VDD.png`` and
``ir_flat_VSS.png`` (``make ir-maps``), each of the bank-1 case at 1.2 times.

Checks on bad inputs
--------------------

With the tile's power table multiplied by five, ``u_tile1`` failed on VDD at 3.074%
at 1.2 times, where its 1.0 times drop of 2.562% would have met 3%. The summary of
the cases failed on a missing report and on a report without its VSS line at 1.0
times, the bank table writer failed on a table without the bank-1 twin of a macro,
and the map writer failed on a missing voltage file.

As a cross-check of the feed, ``u_tile1`` was solved once with the same bump squares
given to the solver as a source file instead of as pins. VSS was the same (2.76 mV at
1.0 times), and VDD read 3.38 mV against 3.59 mV fed at the pins, so the pin feed
used here is the higher of the two.

Not checked
-----------

The top's own cells keep their power from the virus run in the bank-1 case. The
capture registers, address muxes and clock buffers of bank 1 were not simulated under
a bank-1 workload, and those of bank 0 keep their virus power there. The figures rest
on the power tables named above, and a corrected table of the top's own cells will
change them. The SRAM power is the specification's per-access figure, so the SRAM
share of the load is an estimate. Only static drop was analyzed, and wire current
density was not checked. No sign-off run was made for this record.
