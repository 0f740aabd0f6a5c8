S07: closing run of release 1.3
===============================

Commit acf08d9, cloned into an empty folder with an empty build folder, and run as
one command in an emptied environment (``PATH``, an empty ``HOME`` and ``TMPDIR``
only)::

   make signoff SIGNOFF_FLAGS=--release HANDOFF_RUN=S07

The run rebuilt release 1.0.1, applied release 1.1's ECO, built the 1.25 GHz grade and
the power-recovered levels of release 1.3, ran all seven sign-off runs with the release
bars and every check of the project, and exited 0. It started at 03:39:53 UTC and ended
at 06:11:37, after 9,104 s. Its last line::

   sign-off passed at every level and configuration, and every check of the project passed

Commit acf08d9 differs from S06's commit 04b1c6e only in records, documents and the
pictures that S06's build wrote.

Streams
-------

The machine has 15 cores and 48 GB; nothing else ran beside S07. The streams are
those of S06 (``S06_closing_run.rst``): the three tiles side by side at the flow's
8 threads, then three chains (releases 1.0.1 and 1.1, the grade, release 1.3), each
sign-off run at 4 jobs, the checks at their pinned 4 threads and each of the four
power-windows checks at 3 workers.

- Memory in use, read every 30 s: peak 45.9 GB at 05:05:30, while the four top
  sign-off runs overlapped with the power-windows checks' compilers. A watch would
  have paused the newest compiler below 1.5 GB free; it never acted.
- Load average: peak 43.6 at 04:16:56, while the three chains' checks beside their
  sign-off runs (equivalence, scan shift, pictures) ran at once, so the cores were
  oversubscribed for some minutes.
- Disk: the build folder reached about 57 GB and held 54 GB at the end. The builds of
  S05, S06 and of the team's trial runs were deleted beforehand, so 119 GB were free at
  the start.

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

All 24 status files of ``make signoff`` are 0: the seven sign-off runs, the release
check, the three builds, the checks beside and after the sign-off runs in each chain,
the ECO's own checks and the four power-windows checks.

- Release 1.0.1 rebuilt unchanged: ``16 of 16 files equal the release's``. Release
  1.1's ECO again added 174 cells and removed none.
- Sign-off's ``record`` check passed at every level (20 of 20 items at each tile, 21 of
  21 at each top): its recorded figures equal the rows of ``runs/signoff.csv``.
- Every picture that the run wrote (the four tops, the three tiles' M6 and the ECO's
  area) is byte for byte the committed one, which S06's build wrote. The routed DEFs
  were not compared with S06's, whose build was deleted before S07 to free the disk.
  Their SHA-256 digests, for the next comparison (first 16 hex digits)::

     lpm_tile            b37e99d2ddf74655
     castlebar_lpm       35152d8bb48e12be
     castlebar_lpm_eco1  865a9e8e40a61de2
     lpm_tile_1250       199ce019b62ea9c6
     castlebar_lpm_1250  745588665bd1ba92
     lpm_tile_lp         d0d2eb17dd1313e3
     castlebar_lpm_lp    5ef0736a8dd4141e

- Release 1.3's top keeps release 1.1's ports, pins, pin order and outline (sign-off's
  ``frozen`` check), and its layout check found all 248 signal pins equal to the table.
- Equivalence (the checker's reports): the new tile's final netlist at 838 of 838
  compare points against its patched RTL and at 835 of 835 against release 1.1's tile
  RTL, and its top at 1,318 of 1,318, each without a difference.
- The scan shift simulation flushed all 18 chains of each of the three tops and both
  chains of each tile.

Release 1.3's figures
---------------------

Sign-off's report of ``castlebar_lpm_lp`` gives ``power_mw`` 87.597, setup
+113.0 ps at SS and hold +9.5 ps at FF; that of ``lpm_tile_lp`` gives 5.578 mW, +65.7
and +15.2 ps. The project's targets report of the new top: slice clock skew 67.4 ps at
SS (at most 100), worst tile-to-top mean-arrival offset +39.4 ps at SS (within 40) and
+12.5 ps at FF, SLVT 3.25% in the tile and 10.42% in the slice (at most 28%). Flat
timing: setup +92.5 ps at SS. These equal S06's.

Power windows
-------------

- 1.0.1: tile 2.73 times over ``test=both_resets``, top's cells 1.09 times over
  ``test=reg_reset``, slice 2.13 times over ``test=reg_reset``.
- 1.1: tile 2.73, top's cells 1.09, slice 2.13 times, over the same runs.
- 1.2: tile 2.68 times over ``test=both_resets``, top's cells 1.05 times over
  ``test=idle_bank``, slice 2.09 times over ``test=reg_reset``.
- 1.3: tile 2.96 times over ``test=both_resets``, top's cells 1.06 times over
  ``test=reg_reset``, slice 2.19 times over ``test=reg_reset``.

The virus run is the highest at each level of every configuration. The window power
of every bench run for 1.1 and 1.3 equals, to the table's three decimals, the table in
``doc/integration.rst``, which came from the checks run again on S06's build.

Timing views, one corner a session
----------------------------------

The views of each routed tile are written by one router session a corner (slow, fast,
typical), from constraints without the driving cells, so no corner's delays reach
another corner's view. Read on S07's build, the rising-edge arcs of ``lpm_tile_lp``'s
views span 6.73 to 587.9 ps in the slow view, 3.41 to 297.37 ps in the fast view and
4.49 to 405.98 ps in the typical view.

Not checked
-----------

- The routed DEFs were not compared byte for byte with S06's (see above).
- Every open item of ``releases.rst``, section "Open items", stands; S07 closes only
  the item that release 1.3 had no closing run that finished as one command.
