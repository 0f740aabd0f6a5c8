S10: closing run of release 1.4
===============================

Commit 2f418b0, cloned into an empty folder with an empty build folder, and run as
one command in an emptied environment (``PATH``, an empty ``HOME`` and ``TMPDIR``
only)::

   make signoff SIGNOFF_FLAGS=--release HANDOFF_RUN=S10

The run checked the sources of every description, rebuilt release 1.0.1, applied
release 1.1's ECO, built the 1.25 GHz grade, the power-recovered levels of release 1.3
and the 384-entry levels of release 1.4, ran all nine sign-off runs with the release
bars and every check of the project, and exited 0. It started at 06:37:18 UTC and ended
at 10:09:24, after 12,729 s. Its last line::

   sign-off passed at every level and configuration, and every check of the project passed

Against S09's commit f45f1e4, commit 2f418b0 changes the power-windows compiles (the
simulator and the C++ compiler one after the other, compilers the kernel's first
choice when memory runs out and started again if stopped, 4 at once with 12 GB free)
and adds S09's record.

One step was taken by hand during the run, and it changes no input or result. At
08:49, with all five top sign-off runs ended and the machine's load near 4, 28 of the
40 benches were still to be compiled at 4 at a time, about two hours of compiling on
otherwise idle cores. The four compiler lock files in ``build/power_slots`` were
removed twice, 15 s apart, so that the waiting compilers took new ones; up to 10
benches then compiled at once, the bound of the bench slots. Each bench is the same
command whenever it runs, and the figures of all five checks equal S07's and S08's
(below). The plan's bound of 4 compilers was set for the time beside the sign-off
runs and is too low after them.

Streams
-------

The machine has 15 cores and 47 GB; nothing else ran beside S10. The tiles and tops
were laid out in about 10 minutes; the four tile sign-off runs ended by 07:12 and the
five top sign-off runs, at 4 jobs each, by about 08:20.

- Memory in use, read every 30 s: peak 41.7 GB at 07:27:18, while the five top
  sign-off runs, their checks and four compilers ran. No process was stopped for
  memory, and no compiler was started again.
- Load average: peak 54.1 at 07:20:18.
- Disk: the build folder held 28 GB at 07:27 (S09's build of 24 GB stood beside it
  until 07:20).
- Before the run, the two ways of building a bench were compared on S09's netlists
  of the 1.25 GHz grade (``u_tile0`` as a netlist): the run ``test=lookups`` gave the
  same bench log and the same 35 activity files, byte for byte, from both builds.
- The five power-windows checks built their eight benches in 7,015 to 9,527 s each
  and simulated and read their 96 runs in 371 to 1,328 s.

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

All 31 status files of ``make signoff`` are 0: the nine sign-off runs, the sources
check, the release check, the four builds, the checks beside and after each top's
sign-off run, the ECO's own checks and the five power-windows checks. Sign-off's
``record`` check passed at all nine levels.

- The SHA-256 digests of all nine routed DEFs (first 16 hex digits) equal S08's,
  and every picture that the run wrote is byte for byte the committed one::

     lpm_tile            b37e99d2ddf74655
     castlebar_lpm       35152d8bb48e12be
     castlebar_lpm_eco1  865a9e8e40a61de2
     lpm_tile_1250       199ce019b62ea9c6
     castlebar_lpm_1250  745588665bd1ba92
     lpm_tile_lp         d0d2eb17dd1313e3
     castlebar_lpm_lp    5ef0736a8dd4141e
     lpm_tile_48         8aad6ef921088e81
     castlebar_lpm_48    16d9e88b431e618b

- The sources check passed: 23 lists of the five tile and top pairs name the files
  that the flow synthesizes.
- Power windows (virus run over the busiest window of every other run, tile / top's
  cells / slice): 1.0.1 2.73 / 1.09 / 2.13, 1.1 2.73 / 1.09 / 2.13, 1.2 2.68 / 1.05 /
  2.09, 1.3 2.96 / 1.06 / 2.19, and 1.4, measured for the first time, 2.71 / 1.02 /
  1.96 (tile: virus 4.670 mW against ``test=both_resets`` at most 1.720 mW; top's
  cells: 4.348 mW against ``test=reg_reset`` at most 4.265 mW; slice: 51.692 mW
  against 26.337 mW).

Release 1.3 on its patched RTL (issue 30)
-----------------------------------------

Sign-off now reads ``lpm_tile_lp``'s RTL from the copy with the store clock gate, which
its flow synthesizes. With the release bars:

- ``lpm_tile_lp``: mutants 27 of 30 caught (90%, at least 85; 3 others proved
  equivalent) and 19 of 20 in control logic (95%, at least 70), by the top bench
  that the release bars count; lines 70 of 70, branches 19 of 19; the rtl check
  proved 40 of 40 outputs and 4,940 of 4,940 registers' next states, clocks and
  resets equal to the patched RTL. Survivors: ``u_key_pipe.valid[1]`` stuck at 1,
  the reset of ``u_key_pipe.valid`` stuck at 0, entry 61's ``selected`` stuck at 1
  in its control-field write enable, and (control) ``write`` stuck at 1 in entry
  54's ``selected``. None has a test that catches it at the slice's ports.
- ``castlebar_lpm_lp``: mutants 28 of 30 (4 others proved equivalent) and 20 of 20;
  lines 476 of 480 (99.2%), branches 184 of 189 (97.4%); the rtl check proved 112
  of 112 outputs, 1,074 of 1,074 macro inputs, 1,694 of 1,698 registers' next states
  and all 1,698 clocks and resets, with 0 differences in 64 random runs of 20,000
  cycles for the rest.
- The project's equivalence checker proved the final tile against the patched RTL
  (838 of 838 compare points) and, as before, against release 1.1's RTL (835 of
  835), and the final top (1,318 of 1,318).
