S06: closing run of release 1.3
===============================

Commit 04b1c6e, cloned into an empty folder with an empty build folder, and run as
one command in an emptied environment::

   make signoff SIGNOFF_FLAGS=--release HANDOFF_RUN=S06

The run rebuilt release 1.0.1, applied release 1.1's ECO, built the 1.25 GHz grade and
the power-recovered levels of release 1.3, and ran all seven sign-off runs with the
release bars, which all passed. It started at 23:42:22 UTC and did not finish as one
command. At 01:55 the disk filled while the four power-windows checks compiled their
benches, and two of them failed on it. The run's processes were then ended at about
01:58, unfinished, with the other two power-windows checks still running. S06 therefore
gave no exit status, and release 1.3 is not closed by it. The four power-windows checks
were run again on S06's build afterwards (section "Power windows").

The disk was shared with the team's own build of runs L01 to L06 (54 GB) and with a
dry run of the continuous integration (3.8 GB), beside S06's 60 GB build. Each
power-windows check writes eight benches of about 0.8 GB. The next closing run needs
that space free.

Streams
-------

The machine has 15 cores and 48 GB. The three tiles are laid out side by side, each at
the flow's 8 threads, for about three minutes. Three chains then run side by side:
releases 1.0.1 and 1.1 in one, the grade in the second and release 1.3 in the third.
Each sign-off run has 4 jobs, so the four top runs that overlapped took 16. The checks
run at their own pinned counts (4 threads), and each of the four power-windows checks
has 3 workers. The memory in use peaked at 45.3 GB at 01:09:40, when the power-windows
checks were compiling their benches beside the checks after sign-off. A dry run of the
continuous integration ran beside S06 at the lowest priority until 00:20, when the
memory in use had reached 44.2 GB, and was stopped then. From 01:10 a watch would have
paused the newest compiler if less than 1.5 GB had stayed free, and resumed it above
6 GB. It never acted.

Result
------

::

   SIGNOFF PASS lpm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS lpm_tile_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS lpm_tile_lp: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS castlebar_lpm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS castlebar_lpm_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS castlebar_lpm_1250: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS castlebar_lpm_lp: 31 passed; not applicable: antenna, rebuilt, faults

Of the 24 status files of ``make signoff``, 20 were 0: the seven sign-off runs, the
release check, the three builds, the checks beside and after the sign-off runs in each
chain and the ECO's own checks. ``signoff_checks_windows`` was 2 and
``signoff_checks_lp_windows`` empty, both from the full disk, and the ECO's and the
grade's power-windows checks left none.

- Release 1.0.1 rebuilt unchanged: ``16 of 16 files equal the release's``. Release
  1.1's ECO again added 174 cells, removed and moved none and rerouted 514 nets.
- The routed DEF of every level is byte for byte that of S05 (1.0.1's tile, 1.1's top,
  the grade's tile and top) or of the L05 build (1.3's tile and top), and the record
  check of the new levels' sign-off runs passed against the rows that L05 wrote to
  ``runs/signoff.csv``.
- Release 1.3's top keeps release 1.1's ports, pins, pin order and outline (sign-off's
  ``frozen`` check), and its layout check found all 248 signal pins equal to the table.
- Equivalence: the new tile's final netlist is proven at 838 of 838 points against
  its patched RTL and at 835 of 835 against release 1.1's tile RTL, and its top at
  1,318 of 1,318.
- The scan shift simulation, with the bench of run L06, flushed all 18 chains of each
  of the three tops (longest 2,604, 2,648 and 2,561 flops) and both chains of each tile.

Power windows
-------------

The four power-windows checks were run again on S06's build from the same clone and
environment, one ``make -k power-windows POWER_WINDOWS_THREADS=3`` for each
configuration, side by side, from 02:00 UTC.

Each check passed:

- 1.0.1: tile 2.73 times over ``test=both_resets``, top's cells 1.09 times over ``test=reg_reset``, slice 2.13 times over ``test=reg_reset``; the virus run is the highest at each level.
- 1.1: tile 2.73 times over ``test=both_resets``, top's cells 1.09 times over ``test=reg_reset``, slice 2.13 times over ``test=reg_reset``; the virus run is the highest at each level.
- 1.2: tile 2.68 times over ``test=both_resets``, top's cells 1.05 times over ``test=idle_bank``, slice 2.09 times over ``test=reg_reset``; the virus run is the highest at each level.
- 1.3: tile 2.96 times over ``test=both_resets``, top's cells 1.06 times over ``test=reg_reset``, slice 2.19 times over ``test=reg_reset``; the virus run is the highest at each level.

Before and after
----------------

Release 1.1's figures are those of S05 (run L01), whose layouts S06 rebuilt byte for
byte. The groups come from ``make power-account`` on each configuration's sign-off run.

.. list-table:: Power in the virus window at TT (mW)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Item
     - 1.1
     - 1.3
     - change
   * - tile: clock root, clock gates and gated branches
     - 1.318
     - 0.876
     - -0.442
   * - tile: flop clock pins
     - 1.006
     - 1.003
     - -0.003
   * - tile: registers, data side
     - 0.292
     - 0.275
     - -0.017
   * - tile: compare logic
     - 1.959
     - 1.445
     - -0.514
   * - tile: key isolation gates
     - 1.037
     - 1.253
     - +0.216
   * - tile: key distribution
     - 0.794
     - 0.629
     - -0.165
   * - tile: hold and repair buffers and the rest
     - 0.232
     - 0.096
     - -0.136
   * - tile, sign-off ``power_mw`` (goal 6.00)
     - 6.640
     - 5.578
     - -1.062
   * - top's cells: clock root, gates and branches
     - 1.167
     - 1.126
     - -0.041
   * - top's cells: flop clock pins
     - 1.211
     - 1.212
     - +0.001
   * - top's cells: key and update distribution
     - 1.349
     - 1.329
     - -0.020
   * - top's cells: registers, logic, hold and repair buffers
     - 0.660
     - 0.658
     - -0.002
   * - top's cells
     - 4.387
     - 4.325
     - -0.062
   * - top, sign-off ``power_mw`` (goal 91.0)
     - 96.156
     - 87.597
     - -8.559
   * - slice account (tiles, top's cells, SRAMs by access)
     - 67.491
     - 58.933
     - -8.558

Not checked: S06 did not finish as one command and gave no exit status, so release 1.3
has no closing run that passed as the release asks. The power-windows figures come
from the checks run again on its build.

Closing run S07 (``S07_closing_run.rst``) later did the same from commit acf08d9 as one
command and exited 0.
