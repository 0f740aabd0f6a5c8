T06: clock gates of the match flops by groups of eight
======================================================

Level ``lpm_tile``, RTL and testbench.

With one clock gate per match flop, each tile had 713 clock gates (512 of them for
single match flops) and the slice about 5,600 gated clocks. The eleven bench runs took
85 s together under the sign-off bench check, over its 40 s budget, and the design ran
at about 1 ms of host time per core cycle. A gate for one flop also costs as much area
as the flop.

The match flops of eight neighbouring entries now share one gate, enabled by the OR
of their enables. A flop whose own enable is low reloads its 0 when its group is
clocked.

.. list-table::
   :header-rows: 1

   * - Figure
     - One gate per flop
     - One gate per eight
   * - clock gates per tile
     - 713
     - 265
   * - synthesized area per tile
     - 2,734.7 um2
     - 2,602 um2
   * - regmap run, simulated time per second
     - 1.0 us
     - 2.3 us
   * - all bench runs under sign-off
     - 85 s
     - 24.7 s

The smaller area moved utilization away from its target, which run T09 corrects.
