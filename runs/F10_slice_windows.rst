F10: the slice's bench runs over their busiest windows
======================================================

Inputs: the netlists of the routed top (run P06) and of the routed tile (run T09), the
bench of run M01, the sign-off power tables of runs P08 and T10, and the SRAM access
probe of run F07. Command, from a build folder that holds only the two layouts, the
tile's views and the two sign-off tables::

   make power-windows POWER_TOP_TABLE=build/castlebar_lpm/signoff_record/power/instances.tsv

Run F08 measured the tile and the top's own cells with ``u_tile0`` alone as a netlist.
The slice was not measured, because a bench with all eight tiles as netlists is 1.9 GB
of C++, and the check stood in ``signoff/pending``.

Method
------

The bench is now built eight times, once for each tile, with that tile as the tile's
netlist and the other seven as RTL. The builds run side by side on one thread each.
The bench's timeline does not depend on which tile is a netlist, so every build cuts
each run into the same quarters of the virus window (440.884 ns, aligned to its start
at 4710.770 ns). The check compares the quarter edges of every run across the eight
builds and fails if they differ.

Each tile's toggles come from its own build, and the top's own cells from the first.
Energy per toggle is taken from the sign-off tables over the virus window, as in run
F08, and every copy of a tile cell takes the energy of its copy in ``u_tile0``. The
first build also binds the SRAM access probe of run F07 into the SRAM models, and each
access adds the specification's power per access a cycle (4 mW for ``fakeram_256x64``,
3 mW for ``fakeregfile_128x64``) over one clock period to its quarter. The slice in
each quarter is the top's own cells, the eight tiles and the four SRAMs. It is judged
like the other levels, by the bound over every window start.

Results
-------

The eight benches built in 2,119 s, the 96 runs (12 bench runs on each of the eight
builds) were simulated and read in 1,070 s, and the whole target took 54 min 9 s of
wall time from the clean build folder on eight threads, with the machine shared.
Every run passes on every build, and every build cut every run at the same quarter
edges. The virus window's split reproduces the account of run F07::

   power: virus window top_clock 1.247 mW, top_other 3.288 mW, u_tile0 6.626 mW, ... u_tile7 6.626 mW

The SRAM accesses counted on the netlists' bench in the virus window are those of run
F07 (1,981 reads of ``u_nh_ram0``, 3,962 accesses of ``u_cnt_ram0``, none of the other
bank).

The tile and the top's own cells, from that run (F08's figures beside them)::

   PASS tile: virus 6.626 mW (u_tile4, 4711.0 to 6474.5 ns), next test=both_resets at most 2.431 mW (u_tile0), margin 2.73 times
   PASS top: virus 4.535 mW (top, 4711.0 to 6474.5 ns), next test=reg_reset at most 4.124 mW (top), margin 1.10 times

.. list-table::
   :header-rows: 1

   * - Level
     - F08
     - F10
   * - tile
     - ``u_tile0`` only, 6.626 against at most 2.429 mW, 2.73 times
     - all eight, 6.626 against at most 2.431 mW, 2.73 times
   * - top's own cells
     - 4.535 against at most 3.976 mW, 1.14 times
     - 4.535 against at most 4.124 mW (``test=reg_reset``), 1.10 times
   * - slice
     - not measured
     - not yet judged, the second run had not finished when this record was written

The top's margin fell from 1.14 to 1.10 times. The top's cells are read from the
``u_tile0`` build, which has the same netlists as F08's bench but also the SRAM access
probe. ``test=reg_reset`` rose there from 3.429 to 4.124 mW, and the other runs moved
by less than 1%. The likely cause is the random initial state
(``+verilator+rand+reset+2``), whose values shift when the probe adds variables, and
which a reset test exercises most. That cause was not confirmed, and the figures of
every run depend on the initial state to this extent.

The first run of the target passed the slice with figures a thousand times too high.
The SRAMs' energy per quarter was added in mW ns to the cells' W ns, so the slice
measured the SRAMs' accesses alone (virus 10,043.788 against 9,082.964 "mW"). The
energy is now in W ns. A second run of the
script on the same eight benches (``POWER_REUSE=1``), which repeats every
simulation, had finished 72 of its 96 runs when this record was written.

Not checked
-----------

The target has not been run from a clean build folder since the SRAM energy was put
in W ns. The clean run above exercised every step but judged the slice on wrong
figures, and its pass is void. The second run, which rebuilt nothing, had not
finished, so the slice is not measured and the check stays pending.

The energy model was compared with exact power at the tile only (run F08). Its error
at the top's cells is unknown, and the top's margin of 1.10 times leaves little room
for it. The SRAMs' power is the specification's figure per access a cycle, not a
characterized one. The first 301.9 ns of each run are not traced, and glitch power is
left out, as in sign-off. The dependence of the figures on the random initial state
was seen but not measured.
