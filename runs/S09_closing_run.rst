S09: closing run of release 1.4, stopped
========================================

Commit f45f1e4, cloned into an empty folder with an empty build folder, and run as
one command in an emptied environment (``PATH``, an empty ``HOME`` and ``TMPDIR``
only)::

   make signoff SIGNOFF_FLAGS=--release HANDOFF_RUN=S09

It started at 05:18:15 UTC. It was the first run of the plan of commit 1e072cd, in
which the power-windows benches compile beside the top sign-off runs within
machine-wide slots (10 bench processes, 5 compilers, a compiler starting only with
10 GB free), and the first in which the design description of ``lpm_tile_lp`` names
its patched sources (issue 30).

What it did
-----------

- The sources check passed (status 0).
- The four tiles and the five tops were laid out in about 10 minutes, and the
  release check found release 1.0.1's files equal to its digests (status 0).
- The four tile sign-off runs ended by 05:49, each ``SIGNOFF PASS`` with the release
  bars (28 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
  faults). ``lpm_tile_lp``, now judged on its patched RTL with the store clock gate:
  mutants 27 of 30 caught (90%, 3 others proved equivalent) and 19 of 20 in control
  logic (95%), by the top bench that the release bars count; lines 70 of 70 and
  branches 19 of 19; sign-off's rtl check proved 40 of 40 outputs and 4,940 of 4,940
  registers' next states, clocks and resets equal to the patched RTL.
- The checks beside the sign-off runs of all five tops ended with status 0.

Why it was stopped
------------------

At 05:57:43 the kernel ran out of memory and stopped the process of
``castlebar_lpm_lp``'s sign-off run (5.2 GB resident), whose status file then read
137. Five top sign-off runs (about 4.3 GB each for the command's own process, with
their tools beside), their checks, and five bench compilers at once were running:
each compiler held about 3.5 GB, since the simulator's process stayed resident
(about 1.8 GB) while its C++ compiler ran. The memory read every 30 s peaked at
45.2 GB of 47 at 06:06:15; the load average reached 61.8. The run could no longer
exit 0, so it was stopped at 06:16, unfinished, to start the next one.

What changed after it
---------------------

The power-windows check runs the simulator and the C++ compiler one after the other
(as the simulator's own build runs them), so a bench compile peaks at 1.85 GB in
place of 3.50 GB (one bench of the 1.25 GHz grade on S09's netlists, measured over
the process tree every 3 s). The compilers are marked as the kernel's first choice
when memory runs out, and a compiler so stopped is started again, up to four times.
``make signoff`` allows 4 compilers at once, each starting only with 12 GB free.
