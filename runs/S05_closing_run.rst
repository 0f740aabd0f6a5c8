S05: closing run of release 1.2
===============================

Commit 873feb4, cloned into an empty folder with an empty build folder, and run as
one command in an emptied environment::

   make signoff SIGNOFF_FLAGS=--release HANDOFF_RUN=S05

The run rebuilt releases 1.0.1 and 1.1 and built the 1.25 GHz grade, and ran all
five sign-off runs with the release bars. It started at 17:27:56 UTC and ended at 19:28:54 UTC with exit 0, a wall time of 2 h 1 min.

Streams
-------

The machine has 15 cores and 48 GB. Both grades' tiles are laid out side by side,
each at the flow's 8 threads, for about five minutes. Two chains then run side by
side: releases 1.0.1 and 1.1 in one, the grade in the other. Each sign-off run has 5
jobs, so the three top runs that overlap take 15. The checks run at their own pinned
counts (4 threads), and each of the three power-windows checks has 3 workers. The
memory in use peaked at 30.0 GB and the load average at 27, while the three top
sign-off runs overlapped with the checks beside them.

Two earlier starts of the same command were stopped and are not counted. In the first
(commit 34f3df0) the grade's tile sign-off started its bench before release 1.1's
patched copy existed, and failed its bench checks. Commit 04b0286 makes the copy first.
In the second the grade's top sign-off started before the other chain had built
release 1.1's routed top, against which its ``frozen`` check compares, and that check
could not run. Commit 873feb4 makes the grade's chain wait for that top.

Result
------

::

   SIGNOFF PASS lpm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS lpm_tile_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS castlebar_lpm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS castlebar_lpm_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS castlebar_lpm_1250: 31 passed; not applicable: antenna, rebuilt, faults

::

   sign-off passed at every level and configuration, and every check of the project passed

All 18 status files of ``make signoff`` are 0: the five sign-off runs, the release
check, the ECO build, the grade's build, the checks beside and after the sign-off runs
in each chain, the ECO's own checks and the power windows of the three tops.

- Release 1.0.1 rebuilt unchanged: ``16 of 16 files equal the release's``. Release
  1.1's ECO again added 174 cells, removed and moved none and rerouted 514 nets.
- The grade's figures equal those of run G02 in every figure that G02 gives, so its
  layout rebuilt unchanged from a clean checkout.
- The grade's ``frozen`` check found its ports, pins, pin order and outline equal to
  release 1.1's routed top, and its layout check found all 248 signal pins equal to
  the pin table.
- Equivalence: the grade's final tile is proven at 835 of 835 points and its final
  top at 1,318 of 1,318 against release 1.1's patched RTL, directly. Release 1.1's
  proof stays in two steps (1,318 and 4,722 points).
- The integrator's timing check of each configuration's hand-off views gave 16 of 16
  figures equal to sign-off's, to 0.00 ps.

.. list-table:: Figures of the two shipped grades in S05
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.1 at 1.125 GHz
     - 1.2 at 1.25 GHz
   * - sign-off setup at SS / hold at FF, tile
     - +60.5 / +14.9 ps
     - +25.8 / +6.1 ps
   * - sign-off setup at SS / hold at FF, top
     - +57.2 / +9.1 ps
     - +98.0 / +5.4 ps
   * - flat timing, setup at SS / hold at FF (registers)
     - +56.7 / +9.1 (+10.9) ps
     - +62.1 / +3.9 (+7.6) ps
   * - skew in a tile at SS / across the slice
     - 28.7 / 50.4 ps
     - 27.3 / 41.2 ps
   * - tile to top mean arrival, SS / FF
     - +24.8 / +22.5 ps
     - +14.3 / +15.4 ps
   * - SLVT share, tile / top
     - 0.11% / 5.90%
     - 6.58% / 11.24%
   * - placed cells, tile / top
     - 16,722 / 10,947
     - 16,985 / 10,717
   * - tile utilization
     - 51.45%
     - 51.03%
   * - virus power, tile / slice at TT
     - 6.640 / 67.491 mW
     - 7.211 / 73.715 mW
   * - tile leakage at TT
     - 3.9 uW
     - 27.4 uW
   * - flat IR at 1.2 times, worse bank, VDD / VSS
     - 0.644% / 0.618%
     - 0.637% / 0.640%
   * - tile alone at 1.2 times, worst alignment, VDD / VSS
     - 0.660% / 0.635%
     - 0.672% / 0.647%
   * - sign-off IR, tile / top
     - 0.233% / 1.086%
     - 0.260% / 1.203%
   * - virus run over the next run's busiest window, tile / top cells / slice
     - 2.73 / 1.09 / 2.13 times
     - 2.68 / 1.05 / 2.09 times
   * - scan: chains, longest
     - 18, 2,604 flops
     - 18, 2,648 flops

The grade's slice power, 73.715 mW, is below the plan's estimate of 75.0 mW scaled
from S04. Its flat drop is lower than 1.1's on VDD although its power is higher,
because its worst node moved from a tile's clock buffer to the counter SRAM of bank 1
(u_cnt_ram1, 348.9, 101.6 um), whose 6.67 mW is the densest source.

Not read further: the sign-off reports beyond their figures and the check lines
above.
