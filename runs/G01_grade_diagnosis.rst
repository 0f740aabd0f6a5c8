G01: release 1.1's routed levels timed at 800 ps
================================================

Inputs: release 1.1's routed tile and top (``build/lpm_tile``, which release 1.1
takes unchanged from 1.0.1, and ``build/castlebar_lpm_eco1``), rebuilt at commit
155a4a0, timed under the grade's configurations with ``make grade-diagnosis``
(commit ef08a21). The target runs the sign-off command's timing checks
(``--only slack,clocks``) with the grade's limits pointed at release 1.1's files,
then times each level, mode and corner in a session of its own on the parasitics that
sign-off extracted, and groups every endpoint within 30 ps of failing by the blocks
that its worst path runs between. The project's sessions give the same worst slack as
sign-off to 0.1 ps in every failing group.

Result
------

Both levels fail only setup in ``func`` at SS. Hold, ``shift`` and the FF corner pass.

.. list-table:: Sign-off of release 1.1's levels at 800 ps
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - ``lpm_tile``
     - ``castlebar_lpm_eco1``
   * - setup at SS, ``func``
     - -28.5 ps (40 of 42 outputs, 11 internal endpoints)
     - -31.8 ps (24 of 4,482 endpoints)
   * - tile clock pin's minimum period in the tile's view
     - 813.6 ps
     - -15.2 ps at each of the 8 ``u_tile*/clk`` pins
   * - hold at FF
     - +14.9 ps
     - +9.1 ps
   * - setup at FF
     - +75.8 ps
     - +214.3 ps

.. list-table:: Failing groups at SS in ``func``: the worst path of each, split (ps)
   :header-rows: 1
   :widths: 9 7 8 8 8 8 8 44

   * - slack
     - misses
     - skew
     - clock to output
     - cells (count)
     - wires
     - setup
     - from, to
   * - -28.5
     - 30
     - -17.8
     - 70.4
     - 125.1 (2)
     - 0.1
     - (620 budget)
     - tile read-back register ``u_entries.rbk_data`` to output ``rbk_data``
   * - -13.6
     - 11
     - 36.9
     - 80.4
     - 628.4 (12)
     - 17.4
     - 23.5
     - ``update_entry`` to ``u_entries.rbk_data`` (read-back mux)
   * - -11.3
     - 2
     - -7.5
     - 94.4
     - 69.0 (1)
     - 0.1
     - (620 budget)
     - last key shift flop to ``scan_out`` in ``func``
   * - -10.2
     - 6
     - -10.8
     - 69.6
     - 100.6 (2)
     - 0.2
     - (620 budget)
     - 64-way encode register ``u_prio_enc.hit_index`` to ``hit_index``
   * - -7.8 / -7.5
     - 2
     - -12.4
     - 69.4
     - 100.0 (2)
     - 0.1
     - (620 budget)
     - ``u_prio_enc.hit_valid`` and ``hit_found`` to their outputs
   * - -31.8
     - 5
     - 24.5
     - 109.5
     - 638.1 (20)
     - 2.2
     - 30.4
     - counter loop, ``forward3`` to ``history1_count`` through the ECO's OR
   * - -18.8
     - 2
     - 27.8
     - 73.4
     - 656.6 (23)
     - 3.6
     - 30.4
     - counter loop, ``forward2`` to ``history1_count``
   * - -18.1
     - 5
     - 32.1
     - 73.4
     - 663.4 (22)
     - 3.4
     - 18.8
     - ``forward2`` to the register read data ``u_counters.acc_rdata``
   * - -18.0
     - 4
     - 14.6
     - 62.0
     - 689.0 (21)
     - 6.9
     - 18.5
     - SEC-DED, ``lookup2_index`` to ``u_nexthop.event_index``
   * - -16.4
     - 5
     - 18.8
     - 85.0
     - 645.7 (19)
     - 4.5
     - 35.4
     - SEC-DED, SRAM word register to ``u_nexthop.event_index``
   * - -8.5 / -7.9
     - 3
     - 24.1
     - 109.5
     - 627.5 (21)
     - 2.2
     - 18.1
     - ``forward3`` to ``acc_rdata``, ``lookup2_index`` to ``event_uncorrectable``

Skew is the launch clock's arrival less the capture clock's (pessimism removal
included), so a positive figure costs setup. Output paths are judged against the
output budget from the mean register arrival, 620 ps.

Cause
-----

Every failing path is logic and cell delay. Wires add at most 17 ps, and no SRAM
clock-to-output path is within 30 ps of failing. The eight-way select from the tiles
into the K13 register passes at +11.0 ps, with the tile's clock-to-output of 349 ps
from its view, and the SRAM address paths pass by more than 30 ps.

- The tile's outputs leave a flop through an inverter and an RVT ``BUFx3`` that drives
  the 35 fF load in 105 ps. At 800 ps the 620 ps budget leaves 153 ps from the
  output flop's clock, and the stage takes 195 ps.
- The tile's read-back mux and the top's counter loop and SEC-DED cones were mapped
  for 889 ps. The counter loop also carries the ECO's OR gate at each count input,
  placed after the loop's last cell, and 24.5 ps of skew against it.
- The tile's view gives its clock pin a minimum period of 813.6 ps, the tile's own
  worst internal path, so the top's check of the tile fails with the tile.

The misses are 18 to 32 ps. The layouts were synthesized, sized and repaired at
889 ps, so the first step for the grade is to synthesize both levels at 800 ps and let
the layout flow repair at that clock (G02).

Not checked here: the flat timing of the slice. Sign-off's ``clocks`` check passed at
both levels.
