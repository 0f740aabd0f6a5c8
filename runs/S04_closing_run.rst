S04: closing run of release 1.1 with the release bars
=====================================================

Commit 60d9153, cloned into an empty folder with an empty build folder, and run as
one command::

   make signoff SIGNOFF_FLAGS=--release HANDOFF_RUN=S04

With ``SIGNOFF_FLAGS=--release`` all three sign-off runs of ``make signoff`` are the
release bars' runs (the record rows of every configuration were committed after
S03). Commit 60d9153 gives each of the two power-windows checks 4 workers in place
of 8, because S03's compilers ran out of memory. The run started at 11:29:38 UTC and
ended at 14:02:15 UTC with exit 0::

   SIGNOFF PASS lpm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS castlebar_lpm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS castlebar_lpm_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   sign-off passed at every level and configuration, and every check of the project passed

Every status file of ``make signoff`` is 0: the three sign-off runs, the release
check, the ECO build, the checks beside the sign-off runs, the ECO's own checks, the
ECO's checks beside and after, and the power windows of both tops.

Excerpts of the run's log:

- Release 1.0.1 rebuilt unchanged: ``16 of 16 files equal the release's``.
- Flat IR of the ECO'd slice at 1.2 times, bank 1: VDD 0.644% (4.51 mV) at
  ``u_tile7/clkbuf_leaf_1_clk``, VSS 0.618% (4.32 mV) at ``u_tile3/clkbuf_leaf_1_clk``,
  the same as S03.
- Virus power highest over the windows, ECO'd slice: slice 67.492 mW, next
  ``test=reg_reset`` at most 31.711 mW (2.13 times); tile 6.640 mW (2.73 times); top's
  own cells 4.387 mW, next ``test=reg_reset`` at most 4.027 mW (1.09 times). Release
  1.0.1: slice 67.486 mW (2.13 times), top 4.381 mW (1.09 times).

The figures of the ECO (cells added, removed and moved, nets rerouted, the counter
loop's slack, equivalence, coverage and mutants) are those recorded in S03 (the
record check of each release run compares them with ``runs/signoff.csv`` and
passed). This record was written from the run's log and status files only; its
reports were not read further before the session ended.
