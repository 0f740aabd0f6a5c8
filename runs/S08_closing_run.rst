S08: closing run of release 1.4
===============================

Commit 6073b10, cloned into an empty folder with an empty build folder, and run as
one command in an emptied environment (``PATH``, an empty ``HOME`` and ``TMPDIR``
only)::

   make signoff SIGNOFF_FLAGS=--release HANDOFF_RUN=S08

The run rebuilt release 1.0.1, applied release 1.1's ECO, built the 1.25 GHz grade,
the power-recovered levels of release 1.3 and the 384-entry levels of release 1.4, ran
all nine sign-off runs with the release bars and the project's checks. It started at
11:49:42 UTC. At 15:15 the nine sign-off runs had passed and 20 of the 30 status
files of ``make signoff`` were 0; the power-windows checks of four chains, their
after-sign-off checks and the derivative's windows and after-sign-off checks were
still running when this record was first committed.

Against commit 23beb8e, whose flow, scripts and checks it keeps, commit 6073b10 adds
only documents, run records, the derivative's two pictures and the recorded rows of
the derivative's levels in ``runs/signoff.csv``.

Streams
-------

The machine has 15 cores and 48 GB; nothing else ran beside S08. The streams are
those of S07 with a fourth chain: the four tiles side by side at the flow's 8 threads,
then four chains (releases 1.0.1 and 1.1, the grade, release 1.3, release 1.4), each
sign-off run at 4 jobs, the checks at their pinned 4 threads and each of the five
power-windows checks at 3 workers, the derivative's after the other four.

- Memory in use, read every 30 s: peak 44.8 GB at 14:53:24, while the four
  power-windows checks compiled their benches beside the after-sign-off checks.
- Load average: peak 49.4 at 13:12:18, while the five top sign-off runs and the
  checks beside them ran at once.
- Disk: 104 GB were free at the start; the disk in use rose from 28.4 GB to 68.9 GB
  by 15:13, so the build held about 41 GB then.

Result
------

::

   SIGNOFF PASS lpm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS lpm_tile_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS lpm_tile_lp: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS lpm_tile_48: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS castlebar_lpm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS castlebar_lpm_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS castlebar_lpm_1250: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS castlebar_lpm_lp: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS castlebar_lpm_48: 30 passed; not applicable: frozen, antenna, rebuilt, faults

- Sign-off's ``record`` check passed at all nine levels (20 of 20 items at each tile,
  21 of 21 at each top), so the derivative's figures equal the rows recorded from
  the team build's runs.
- Releases 1.0.1 to 1.3 rebuilt unchanged: the SHA-256 digests of their seven routed
  DEFs (first 16 hex digits) equal S07's, and the derivative's are new::

     lpm_tile            b37e99d2ddf74655
     castlebar_lpm       35152d8bb48e12be
     castlebar_lpm_eco1  865a9e8e40a61de2
     lpm_tile_1250       199ce019b62ea9c6
     castlebar_lpm_1250  745588665bd1ba92
     lpm_tile_lp         d0d2eb17dd1313e3
     castlebar_lpm_lp    5ef0736a8dd4141e
     lpm_tile_48         8aad6ef921088e81
     castlebar_lpm_48    16d9e88b431e618b

  The derivative's two routed DEFs are byte for byte those of the team build that
  recorded its rows (run D01's record, section "Sign-off of D04's layout").
- Every picture that the run wrote, the derivative's tile and top among them, is byte
  for byte the committed one.
