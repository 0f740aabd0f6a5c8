L03: the router's power pricing on the power-recovered tile
===========================================================

The router can price the power of a port trace in its placement and repairs. This
run gave it the virus run's trace of the tile's ports and built ``lpm_tile_lp``
from synthesis to global route three times in scratch folders: without the
pricing, with it at a price of 1 % of area for 1 % of power, and at 0.5 %. Every
build read the level's configuration of commit da53c3e. The pricing made the
project's estimate of the virus window worse at both prices, so it stays off.

Trace
-----

``make GRADE=lp tile-port-vcd`` writes ``lpm_tile_lp/power_test/ports.vcd``. The
bench of the grade's design description runs twice in Verilator on RTL, first to
read the window that the power limits name (``virus_window_start_ns`` to
``virus_window_end_ns``), then with a trace of ``dut.u_tile0`` from the window's
start to its end, whose times count from the start. Only the tile's 17 ports are
kept, under scope ``lpm_tb/lpm_tb/dut/u_tile0``. The script fails where a port of
the tile's module header is missing or of another width, or where the clock rises
fewer than 2 or more than 2,048 times. Two runs gave the same file.

.. code-block:: text

   test=virus window 4710.8 to 6474.3 ns, traced 4710.770 to 6474.305 ns
   ports.vcd: 15 ports of dut.u_tile0 under scope lpm_tb/lpm_tb/dut/u_tile0, 1982 rising edges of clk

The file counts 15 codes because ``scan_out`` follows ``scan_in`` in the RTL and
shares its code. The bench's clock has a period of 890 ps at its 1 ps precision,
so the window holds 1,982 rising edges, not 1,984. The router plays them at the
constraints' 889 ps.

Pricing in the flow
-------------------

The setting ends with each session of the router. The flow's variable for it had
no effect here: with the trace's path, or with the options as a string, a global
route stage logged the same repair as without. The pricing is therefore set in a
hook of each session that places or repairs (global placement, resizing, detailed
placement, clock tree and global route). The tree's hook then runs the level's own
pre-tree hook. ``POWER_TEST=1`` turns it on and ``POWER_TEST_PRICE`` sets the price.

Result
------

Power is the virus window at TT. The project's estimate is ``make power-runs`` on
each build's clock-tree DEF, with wires estimated from the placement. The router's
figure plays the same trace through the netlist with glitches, on the same wire
estimate. Setup is at SS and hold at FF, from the repair tables after the tree and
``grt_timing.rpt`` after global route.

.. list-table:: lpm_tile_lp without and with the router's power pricing
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - without
     - price 1
     - price 0.5
   * - project's estimate, clock tree (mW)
     - 6.5140
     - 6.9143
     - 6.7396
   * - router's figure, clock tree (mW)
     - 3.26
     - 3.34
     - 3.22
   * - router's figure, global route (mW)
     - 3.30
     - 3.38
     - 3.26
   * - clock share in router's figure, clock tree
     - 31.7 %
     - 36.6 %
     - 34.5 %
   * - setup WNS after the tree (ps)
     - +26.7
     - +25.6
     - +22.4
   * - hold WNS after the tree (ps)
     - +10.1
     - +10.1
     - +10.1
   * - setup WNS after global route (ps)
     - +40.6
     - +22.1
     - +24.1
   * - hold WNS after global route (ps)
     - +10.1
     - +12.0
     - +11.6
   * - cells after global route
     - 17,393
     - 17,720
     - 17,583
   * - area after global route (um2)
     - 3,235.1
     - 3,232.2
     - 3,215.2
   * - utilization after global route
     - 51.4 %
     - 51.4 %
     - 51.1 %
   * - global route overflow (edges)
     - 1
     - 0
     - 1

At a price of 1 the router also prices the registers' clock pins and lines the
registers up for their clock. Its clock share rose by 4.9 points and the
project's estimate by 6.1 %. At 0.5 the router's own figure fell by 1.2 %, but
the project's estimate rose by 3.5 %. The router plays 4,232 of the 5,205
registers as hardly clocked behind their clock gates, so it reads about half the
power that the project's estimate reads and steers by a different share of it.
Both priced builds gave up 16 to 19 ps of setup slack after global route. No
lever was found in this setting, and the level's flow leaves it off.

Unchecked
---------

The base build and the build at price 0.5 end in a global route that overflows
one M4 edge by one track, so their make targets failed after the stage had
written its database, and the tile was not routed in detail. The figures are of
the clock-tree and global-route databases alone. No sign-off ran on them. The
estimate at price 0.5 ran after the grade's bench moved to the power-recovered
copy of the sources, so its other seven tiles and the top ran that copy. Its
tile netlist is the same as the other builds', and its window matched theirs.
The estimates at the two prices measured the virus run alone. One seed was run
for each setting.
