L05: second attempt, the store's clock gate and the tile's cells
================================================================

Inputs: the new tile built with ``make GRADE=lp tile-grt`` in four steps, each judged
with ``make GRADE=lp power-account-estimate`` on its global-route DEF as in L04, then
the last one routed with ``make GRADE=lp tile-final tile-views`` at commit 81be7ad
and signed off with ``signoff run signoff/lpm_tile_lp.toml --record``. Its sign-off
table was grouped with ``make GRADE=lp power-account-tile``.

Cause
-----

L01 shows the root of the tile's clock loaded with 0.58 pF of clock-gate clock pins,
436 fF of them on the 192 gates of the entry store, which every cycle clocks while
their enables are low in every cycle without an update write or a reset. The compare
XORs take 1.57 mW of internal power, and the hold buffers 0.15 mW, most of it on the
key inputs. L04 showed that the layout levers reach little of this.

Steps
-----

A2 adds the RTL patch ``eco/castlebar_lpm_lp/rtl.patch``: a clock gate ahead of the
store's gates, enabled by ``update_write`` or ``reset``. The clock root fell from 0.654
to 0.287 mW and the gates from 0.166 to 0.085 mW. The patched RTL left one path short
at the floorplan (``scan_en`` into the new gate's test enable, in the flow's own session,
where ``scan_en`` is free), and the floorplan stage's repair resized 2,873 cells. That
repair runs before any stage bars a cell, so it chose the kit's ``NOR2xp67`` for 1,792
isolation gates and ``INVxp33`` for 808 inverters, which the later stages keep. Their
smaller input pins lowered the key distribution from 0.840 to 0.639 mW. The same
happens in every released level: 1.0.1's top carries 270 such cells, and the 1.25 GHz
grade's tile 2,604.

A3 lets hold repair use the kit's delay cells ``HB1xp67`` to ``HB4xp67``, which the
platform bars with the other fractional-drive cells. A delay cell gives a hold path
its delay with fewer and smaller cells than ``BUFx2``. Hold buffers fell from 0.108 to
0.026 mW and repair buffers from 0.062 to 0.032 mW.

A4 gives the compare XORs the kit's ``XOR2x1`` in place of the ``XOR2x2`` that
synthesis maps, after the scan swap, and bars ``XOR2x2`` from the repairs. ``XOR2x1``
has 0.6 fF more on its inputs but draws about a third less internal energy a
transition. An estimate of A2 with the cells swapped in its DEF alone read 0.17 mW
less, so the swap went into the flow.

.. list-table:: Estimate of the virus run at global route (mW)
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Group
     - A1 (L04)
     - A2
     - A3
     - A4
     - A4 signed off
   * - clock root and clock gates
     - 0.820
     - 0.372
     - 0.354
     - 0.362
     - 0.418
   * - gated clock branches
     - 0.325
     - 0.342
     - 0.334
     - 0.344
     - 0.458
   * - flop clock pins
     - 1.042
     - 1.042
     - 1.042
     - 1.042
     - 1.003
   * - registers, data side
     - 0.302
     - 0.288
     - 0.289
     - 0.286
     - 0.275
   * - compare logic
     - 1.967
     - 1.957
     - 1.952
     - 1.454
     - 1.445
   * - key isolation gates
     - 1.043
     - 0.940
     - 0.944
     - 1.273
     - 1.253
   * - key distribution
     - 0.840
     - 0.639
     - 0.626
     - 0.648
     - 0.629
   * - repair and hold buffers
     - 0.149
     - 0.170
     - 0.058
     - 0.065
     - 0.071
   * - other
     - 0.033
     - 0.028
     - 0.028
     - 0.027
     - 0.025
   * - tile
     - 6.521
     - 5.778
     - 5.628
     - 5.501
     - 5.578

The last column is sign-off's own table of the routed A4, grouped as in L01, where
clock nets carry their wire (0.186 mW on the root and the branches).

Result
------

::

   power_mw=5.5777 period_ns=0.889 setup_slack_ns=0.065661 hold_slack_ns=0.015231
   SIGNOFF PASS lpm_tile_lp: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table:: Release 1.1's tile and the new tile, sign-off (S05 and this run)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``lpm_tile``
     - ``lpm_tile_lp``
     - change
   * - virus power at TT
     - 6.640 mW
     - 5.578 mW
     - -16.0%
   * - setup at SS / hold at FF
     - +60.5 / +14.9 ps
     - +65.7 / +15.2 ps
     -
   * - clock skew at SS, router's figures
     - 28.7 ps
     - 18.7 ps
     -
   * - clock insertion at SS, mean
     - 221.8 ps
     - 263.1 ps
     - +41.3 ps
   * - SLVT share of cells
     - 0.11%
     - 3.25%
     -
   * - cells, utilization after routing
     - 16,722, 51.45%
     - 17,238, 51.80%
     -

The tile meets its goal of 6.00 mW with 0.42 mW to spare. The tree under the store's
gate brought the tile to 886 clock buffers, against 558, but those below the store's
gate are still in the virus run. The mean clock insertion grew by 41 ps, which the top's
tree takes from the tile's views.

Not checked: one placement seed for each step. The delay cells and the fractional-drive
cells that the floorplan repair chose passed sign-off's routing and sampled DRC checks
on this tile (36 of 80 windows), as they did on the 1.25 GHz grade's.
