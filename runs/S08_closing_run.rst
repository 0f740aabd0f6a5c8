S08: closing run of release 1.4
===============================

Commit 6073b10, cloned into an empty folder with an empty build folder, and run as
one command in an emptied environment (``PATH``, an empty ``HOME`` and ``TMPDIR``
only)::

   make signoff SIGNOFF_FLAGS=--release HANDOFF_RUN=S08

The run rebuilt release 1.0.1, applied release 1.1's ECO, built the 1.25 GHz grade,
the power-recovered levels of release 1.3 and the 384-entry levels of release 1.4, ran
all nine sign-off runs with the release bars and the project's checks. It started at
11:49:42 UTC. The nine sign-off runs passed with the release bars, but
``make signoff`` did not pass as one command: the power-windows checks of releases
1.0.1 and 1.1, of the grade and of 1.3 were stopped at 15:27, each with two or three of
its eight benches built, and their status files read 2. The derivative's own power-windows check was
stopped at the session's end, before its margins were computed.

Why the streams were stopped
----------------------------

The five top sign-off runs (four jobs each) ran side by side with the checks beside
them, and the load average reached 49 on 15 cores. The tops' runs took about 2 h 50 min
(the derivative's mutants alone 5,884 s, against 2,854 s for the same run at 8 jobs on
an idle machine in the team build), so they ended at about 14:45, where S07's whole run
had taken 9,104 s. Each power-windows check then compiled one bench a tile at three
workers, twelve compiles at once beside the after-sign-off checks, at about 1,900 s a
bench. At that rate the four would have ended near 16:15, and the derivative's, which
waits for them, after 16:45, past the session's end. The four were stopped so that the
derivative's check, never run to its end before, ran on the released build: alone, its
benches took about 1,130 s each. Its 96 bench runs at three workers would have needed about
30 more minutes than the session had.

The four stopped checks passed in S07, on layouts whose routed DEFs S08 rebuilt byte
for byte. Their sign-off power tables in S08 were not compared with S07's. A CI dry
run of commit acc01ff was started beside the derivative's check and stopped after 8
minutes, to give the check the cores; it is no result.

The plan of five chains at these job counts does not fit 15 cores: a closing run of
nine configurations needs the top sign-off runs in two waves, or the power-windows
benches compiled once a configuration and not once a tile, before it can end within a
session.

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
- Disk: 104 GB were free at the start; the disk in use rose from 28.4 GB as the build
  grew; the build folder held 54 GB at 16:07 (a team build of 16 GB stood beside it,
  and a stopped CI dry run left 1.8 GB).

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
- Status files: 29 of 30 written, 25 of them 0. The nine sign-off runs, the release check, the four
  builds, the checks beside each top's sign-off, the ECO's own checks and the
  after-sign-off checks of all five tops are 0; the four stopped power-windows checks
  are 2; the derivative's power-windows check was stopped unfinished at the session's end
  (about 16:40), with all eight benches built (about 1,050 to 1,160 s each) and 24 of
  its 96 bench runs passed and none failed, so its margins were not computed; its
  status file was not written.
- The derivative's after-sign-off checks, on S08's build, gave the figures of the
  README's 1.4 column: targets (skew 19.6 ps in the tile and 33.0 ps across the slice,
  tile offsets -6.9 ps at SS and -16.6 ps at FF against 30 ps, SLVT 0.17% and 8.05%,
  utilization 51.79%, channels 2.862 um), flat IR 0.620% VDD and 0.597% VSS at 1.2
  times (bank 1), the tile-alone IR 0.554% (``u_tile6``) and 0.504% (``u_tile2``), the
  virus account 51.691 mW (62.030 mW at 1.2 times), the hand-off of 30 views, the
  integrator's check (8 of 8 figures of each level within 1 ps) and its bad-input test,
  and the power account (the groups sum to sign-off's table).
- Beside the derivative's sign-off: flat timing (+97.3 ps setup at SS, +9.4 ps hold at
  FF), scan shift (18 chains of the top, the longest 1,999 flops, and both of the
  tile), equivalence (646 of 646 compare points at the tile, 1,318 of 1,318 at the
  top), both layout checks with no barred cell at any stage, the pin table check and
  its test.
