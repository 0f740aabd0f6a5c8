L04: first attempt, the layout levers
=====================================

Inputs: the new tile ``lpm_tile_lp`` built to global route with ``make GRADE=lp
tile-grt`` from release 1.1's RTL, first at commit da53c3e (A0) and then with that
commit's working tree plus the clock and sizing settings below (A1), which commit
81be7ad carries with the later changes. Each global-route database was written as
DEF and judged with ``make GRADE=lp power-account-estimate`` (the virus run simulated
on the tile's netlist, wires estimated from the placement, 4 threads). Release 1.1's
own global-route database from S05 was judged the same way, so the three figures
compare like with like.

Levers
------

A0 reads the output budgets as sign-off does, after the tree and in the ECO stage
(run L02). Repair then upsized fewer output paths, but the key distribution came out
with 130 buffers against 98, and the estimate rose by 0.014 mW. Its global route also
left one M4 edge a track over capacity, which stops the flow.

A1 adds the clock and sizing levers. The tree's leaves aim at a 60 ps slew at the
registers, within 40 ps of skew, and a ``repair_timing -recover_power 100`` call after
the repair that follows the tree gives the remaining slack to power. The tree dropped
from 558 to 350 buffers and from 21.3 to 17.8 mm of clock wire, with 32.3 ps of skew.
Hold repair added 348 buffers against 434 in 1.1 up to global route. The downsizing
call changed no cell: every step it tried was taken back, so slack beyond the margins
found no smaller cell that the router judged worth it. The global route had no edge
over capacity.

.. list-table:: Estimate of the virus run at global route, by group (mW)
   :header-rows: 1
   :widths: 40 15 15 15

   * - Group
     - 1.1 (S05)
     - A0
     - A1
   * - clock root and clock gates
     - 0.769
     - 0.769
     - 0.820
   * - gated clock branches
     - 0.383
     - 0.383
     - 0.325
   * - flop clock pins
     - 1.042
     - 1.042
     - 1.042
   * - registers, data side
     - 0.301
     - 0.300
     - 0.302
   * - compare logic
     - 1.967
     - 1.966
     - 1.967
   * - key isolation gates
     - 1.045
     - 1.043
     - 1.043
   * - key distribution
     - 0.817
     - 0.839
     - 0.840
   * - repair and hold buffers
     - 0.183
     - 0.180
     - 0.149
   * - other
     - 0.033
     - 0.033
     - 0.033
   * - tile
     - 6.541
     - 6.555
     - 6.521

The estimate gives clock nets no wire capacitance (run L01), so the 3.5 mm of clock
wire that A1 saved does not show. On 1.1's routed tile the clock root and branches
carried 0.195 mW on their wire, so a fifth less wire is worth about 0.03 mW more at
sign-off. The root's buffers drew 0.044 mW more internal power with the 60 ps aim,
which was not looked into further.

Result
------

The layout levers recovered 0.02 mW in the estimate, about 0.05 mW with the clock
wire, against the 0.45 mW that the plan expected and the 0.64 mW that the goal needs.
In 1.1's tile 3.79 mW sit in the compare path, on pins that the function fixes, and
1.0 mW in the flops' clock pins, so the layout reaches little of the tile's power.
The attempt misses the goal and was not routed. A1's clock settings and the
correlation stay for the second attempt (run L05).

Not checked: A0 and A1 were not routed or signed off, and one placement seed was run
for each.
