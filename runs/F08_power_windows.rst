F08: bench runs over their busiest windows
==========================================

Inputs: the netlists of the routed top (run P06) and of the routed tile (run T09), the
bench of run M01, and the sign-off power tables of runs P08 and T10. Command::

   POWER_NETLIST_TILES=u_tile0 python3 scripts/power_runs/power_windows.py \
     build/power_windows_tile0 build/checks/netlists/castlebar_lpm.v \
     build/checks/netlists/lpm_tile.v build/checks/cells/asap7_typical.v \
     TOP/signoff_record/power/instances.tsv TILE/signoff_full/power/instances.tsv

which is the recipe of ``make power-windows`` with the sign-off tables of P08 and T10.

Run F05 measured the tile alone and averaged every other run over its whole length, so
a burst inside a run was not seen. Here every bench run is measured at the tile and at
the top's own cells, each over its busiest window of the virus window's length
(1,984 cycles, 1763.535 ns).

Method
------

The bench runs on the top's netlist with the tile's netlist in ``u_tile0`` and the RTL
in the other seven tiles. Each run writes one activity file for each quarter of the
window (440.884 ns), with the quarters aligned to the virus window's start at
4710.770 ns. A SAIF file can't be opened twice in one simulation, so the bench's
harness forks a child process at each quarter's start that writes that quarter alone.

Each cell's dynamic power is taken to scale with the toggles on its pins. Its energy
per toggle is its dynamic power in the sign-off table of the virus window divided by
its pin toggle rate in that window, so the model gives the sign-off figures there
exactly (top clock network 1.247 mW, other cells 3.288 mW, ``u_tile0`` 6.626 mW). A run's
window figure is the best of the windows that start on a quarter's edge. Another
run's figure is also bounded over every window start by the energy of five
consecutive quarters over the window's length, and the judge takes that bound.

The model was compared with exact power over whole runs of the tile (the activity
files and table of run F05, scaled to agree on the virus window,
``scripts/power_runs/model_check.py``). It reads 6.3% to 8.8% high on ten runs and
1.9% low on ``test=entries``::

   run             model mW  exact mW  ratio
   idle_bank         1.3861    1.2740  1.088
   both_resets       1.4475    1.3454  1.076
   entries           1.3309    1.3570  0.981

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Tile, window / bound (mW)
     - Top's own cells, window / bound (mW)
   * - ``test=virus``
     - 6.626 / 6.897
     - 4.535 / 4.917
   * - ``test=both_resets``
     - 1.949 / 2.429
     - 2.974 / 3.717
   * - ``test=idle_bank``
     - 1.963 / 2.250
     - 3.507 / 3.976
   * - ``test=core_reset``
     - 1.831 / 2.284
     - 2.767 / 3.439
   * - ``test=counters``
     - 1.649 / 1.974
     - 2.905 / 3.445
   * - ``test=lookups``
     - 1.704 / 1.938
     - 2.989 / 3.351
   * - ``test=entries``
     - 1.504 / 1.822
     - 2.086 / 2.545

The other five runs are lower at both levels. The judge
(``scripts/power_runs/window_table.py``) prints::

   PASS tile: virus 6.626 mW (u_tile0, 4711.0 to 6474.5 ns), next test=both_resets at most 2.429 mW (u_tile0), margin 2.73 times
   PASS top: virus 4.535 mW (top, 4711.0 to 6474.5 ns), next test=idle_bank at most 3.976 mW (top), margin 1.14 times
   FAIL slice: not measured, the table has no row at this level

.. list-table::
   :header-rows: 1

   * - Level
     - F05 (whole runs)
     - F08 (busiest windows)
   * - tile
     - 6.563 against 1.344 mW, 4.9 times
     - 6.626 against at most 2.429 mW, 2.73 times
   * - top's own cells
     - not measured
     - 4.535 against at most 3.976 mW, 1.14 times
   * - slice
     - not measured
     - not measured

The top's margin is small. In the virus run every lookup reads index 0, so the same
next-hop word is read in every cycle, while ``test=idle_bank`` runs lookups in every
cycle and register accesses to the other bank beside them. Its best aligned window is
3.507 mW, 1.29 times under the virus run.

The check was shown failing on bad tables by ``make power-windows-test``: another
run's window above the virus run at the tile, another run's bound above it at the top,
a table without the virus row, and a figure that can't be read.

Not checked
-----------

The slice level is not measured, so the check fails and stands in ``signoff/pending``.
It needs all eight tiles as netlists, and that bench, traced, is 1.9 GB of C++ (1.6 GB
with the cells' inner signals left out of the trace). Both were converted and stopped
before compiling. For the same reason the tile level covers
``u_tile0`` only. The model was compared with exact power at the tile only. At the
top's cells its error is unknown, and the margin of 1.14 times leaves little room for
it. The first 301.9 ns of each run (reset, before the first quarter) are not
traced. Glitch power is left out, as in sign-off.
