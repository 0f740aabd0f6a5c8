G02: the grade synthesized and laid out at 800 ps
=================================================

Inputs: commit 704c21f, built with ``make GRADE=1250 tile-final tile-views
top-final top-views`` in the team's build folder. Both levels are synthesized from
release 1.1's RTL with the grade's constraints (``clk`` at 800 ps), and laid out with
1.1's flow settings and scripts. The only layout setting of the grade's own is the
top's signal pins, which come from the committed pin table (flow settings of
``castlebar_lpm_1250``). Sign-off was run on the tile in whole, and on the top with
``--only slack,clocks,electrical,frozen``. The path classes come from ``make
grade-classes`` on the parasitics of those runs.

Ideas judged at global route
----------------------------

G01 shows misses of cell delay only, on logic that was mapped for 889 ps. The first
idea was therefore to map both levels for 800 ps and let the flow's repair work at
that clock, with every other setting as in release 1.1. At global route the tile
read +5.1 ps and the top +53.4 ps of estimated setup slack, against +25.3 and +54.3 ps
for 1.0.1 at 889 ps.

With the flow placing the top's pins, they moved again: the place stage places every
pin a second time before global placement, which also explains the 211 pins that
moved between 1.0 and 1.0.1. The second change puts the pins back from the table
after the grid and again before global placement. At global route the top then read
+88.7 ps, 35 ps better, because release 1.1's pins sit where the top's logic reaches
them. The pin table is required for the drop-in in any case. Both changes stand.

Result
------

.. list-table:: Sign-off of the grade's levels (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``lpm_tile_1250``
     - ``castlebar_lpm_1250``
     - flat slice
   * - setup at SS, ``func``
     - +25.8
     - +98.0
     - +62.1
   * - hold at FF
     - +6.1
     - +5.4
     - +3.9 (registers +7.6)
   * - clock skew
     - 26.8
     - 25.8 (top), 54.0 across the slice
     - 41.0 across the slice
   * - worst tile arrival offset, SS / FF
     -
     - +13.6 / +15.6
     - +14.3 / +15.4
   * - SLVT share of cells
     - 6.58%
     - 11.24%
     -
   * - cells (routed)
     - 16,985
     - 10,711
     -

The tile's whole sign-off passed every check but ``record``, which had no row yet for
the new configuration (27 passed). Its virus power is 7.211 mW, of which 27.4 uW is
leakage, and its sign-off IR drop 0.260%. Utilization is 51.03%. At the top,
``frozen`` found the ports, pins, pin order and outline equal to release 1.1's routed
top, and ``slack``, ``clocks`` and ``electrical`` passed.

.. list-table:: Worst slack of each G01 class at SS, before (G01) and after (ps)
   :header-rows: 1
   :widths: 52 16 16 16

   * - Class
     - G01
     - G02
     - change
   * - tile read-back output ``rbk_data``
     - -28.5
     - +25.8
     - +54.3
   * - tile 64-way encode to ``hit_index``
     - -10.2
     - +32.2
     - +42.4
   * - tile read-back mux into ``u_entries.rbk_data``
     - -13.6
     - +62.5
     - +76.1
   * - counter loop into ``history1_count``
     - -31.8
     - +101.1
     - +132.9
   * - ``forward2`` and ``history1_count`` to ``acc_rdata``
     - -18.1
     - +108.6
     - +126.7
   * - SEC-DED into ``event_index``
     - -18.0
     - +114.0
     - +132.0
   * - select into an SRAM address
     - over +30
     - +152.1
     -
   * - tile outputs through the eight-way select into K13
     - +11.0
     - over +160
     -

The tile's output stage is now an SLVT ``INVx3`` and an SLVT ``BUFx12f`` after the
output flop: 65.0 ps from clock to ``QN``, 50.4 ps of cells and 3.5 ps of wire into
35 fF, against 70.4, 125.1 and 0.1 ps before. The counter loop, now synthesized from the
patched RTL as one cone, went from 20 cells and 638 ps to 17 to 20 cells and 517 to
530 ps.

The grade is closed in the layout, with no RTL change.

Not run here: the top's whole sign-off, which needs the tile's run to pass its
``record`` check first, the project's other checks and the hand-off. The closing run
makes them.
