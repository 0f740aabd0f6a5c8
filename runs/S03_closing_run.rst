S03: closing run of release 1.1
===============================

Commit ac1f226, cloned into an empty folder with an empty build folder, and run as
one command::

   make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN=S03

at the flow's pinned thread counts (8 for the layout and the tile's sign-off, 8 for
each top's). The release bars of each configuration ran in a run of their own, with
its own ``--out``, as soon as that configuration's recorded run had passed, beside
the rest of ``make signoff``. The run started at 04:55:55 UTC.

Each recorded sign-off run gave SIGNOFF PASS, and ``runs/signoff.csv`` holds their
figures (the rows of both 1.0.1 levels are unchanged, and ``castlebar_lpm_eco1``
has its first rows)::

   SIGNOFF PASS lpm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS castlebar_lpm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS castlebar_lpm_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The release bars of the tile passed in a run of their own::

   SIGNOFF PASS lpm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Before the checks that read the sign-off runs, every other check of the project had
passed (status files of the release check, the ECO build, the checks beside the
sign-off runs, the ECO's own checks and the ECO's checks beside): targets, layout
check, flat timing, scan shift, hand-off constraints and the equivalence proofs, for
1.0.1 and for the ECO.

Misses of the run
-----------------

The ECO's list of checks after its sign-off run, as committed in ac1f226, left out
``tile-ir``, which ``virus-power`` reads. ``make ECO=castlebar_lpm_eco1 tile-ir`` was
therefore run by hand on the S03 build from the same checkout, beside the sign-off
runs, and passed (worst tile VDD 0.660%, VSS 0.635% at 1.2 times).

The ECO's two streams of checks after the sign-off runs each asked for the patched
copy at once. One removed the other's working folder, so in the stream of flat IR,
IR banks, virus power and power per run the copy failed (``cp: target
'build/castlebar_lpm_eco1/src.new/': No such file or directory``) and those four
checks were not made. ``signoff_checks_eco_after.status`` is 2, so ``make signoff``
does not pass in S03. The hand-off views, the integrator's check (16 of 16 figures
equal to sign-off's to 0.01 ps) and its bad-input test passed in the same stream.
Commit af0bb1c makes the copy under a lock and adds ``tile-ir`` and ``ir-maps`` to
the ECO's list. From a clean checkout in a second folder on the
same build, ``make ECO=castlebar_lpm_eco1 flat-ir ir-banks ir-maps virus-power`` and
``make ECO=castlebar_lpm_eco1 power-runs`` were run again after the stream had
failed (the second folder is commit cc6abdc, whose later commits change documents
only)::

   make -k ECO=castlebar_lpm_eco1 flat-ir ir-banks ir-maps virus-power  -> exit 0
   worst VDD flat bank1 x1.2 0.644% 4.51 mV ... instance u_tile7/clkbuf_leaf_1_clk
   worst VSS flat bank1 x1.2 0.618% 4.32 mV ... instance u_tile3/clkbuf_leaf_1_clk
   PASS ir banks: case differences rebuilt within 0.010 mV
   virus power total 67.491 mW (1.0.1: 67.485 mW), 1.2 times 80.989 mW

The ECO's flat IR gives 0.644% on VDD and 0.618% on VSS at 1.2 times, in bank 1,
the same as 1.0.1, at the same leaf clock buffers of ``u_tile7`` and ``u_tile3``.

Stopped unfinished
------------------

The session ended before the run did. At 07:50 UTC the run was stopped while the
power per run and the power windows of 1.0.1 and of the ECO were still running (two
Verilator builds of the power windows had been killed with signal 9 under the memory
load of four streams and a release run), together with the rerun of the ECO's power
per run and the ECO's release bars, which had passed 24 checks and failed none. So
for release 1.1 these stay unchecked: power per run, virus power highest over the
windows, and the release bars of ``castlebar_lpm_eco1``. The 1.0.1 top's release bars
were not run in S03 (S02 passed them on the same layout). ``make signoff`` did not
exit 0.

Release 1.0.1 rebuilt
---------------------

The run built both levels of release 1.0.1 from the RTL as S02 did, and
``make release-check`` found every layout, netlist and view equal to S02's::

   16 of 16 files equal the release's

The 16 files are the final DEF, GDS and netlist of each level, the tile's LEF and
three Liberty views, and the three SPEF files of each level, compared by
``scripts/eco/release_digest.py`` without the GDS timestamps and SPEF dates. The
digests were written from the S02 build (``eco/castlebar_lpm_eco1/release_1.0.1.digest``).
The tile's views and GDS that the ECO's top uses are therefore those of 1.0.1.

The ECO
-------

The ECO stage (``make eco1-patch``, ``flow/scripts/eco1_patch.tcl``) read 1.0.1's
routed top before fill, found the counter loop's registers by name (32 of each count
register and one of each forwarding and access flag in each bank, or it stops), and
added in each bank an all-ones detect on the inverted outputs of the SRAM word's
capture register and of ages 1 to 3 (eight OR4, two OR4 and a NOR2 each), the
forwarding select (three inverters and three AO22), the increment enable (AND2 with
the access flag's inverted output), four BUFx4 and an OR2 at the D pin of each of the
32 count registers. Every start cell was locked while the new cells were legalized
(largest move 2.0 um), the wires of each net that gained or lost a pin were removed,
and the incremental global route and the detailed route routed them. No repair was
needed. The flow's fill, final report and GDS steps then ran in the ECO's own flow
folder.

.. list-table:: Size of the ECO
   :header-rows: 1

   * - Figure
     - Goal, set from the patch's design
     - S03
   * - cells added
     - at most 200
     - 174
   * - cells removed
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - cells resized
     - (no goal)
     - 0
   * - nets rerouted
     - at most 560
     - 514

``make eco1-netlist-check`` compares the ECO's netlist with 1.0.1's::

   start_instances 10785
   final_instances 10959
   instances_added 174
   instances_removed 0
   pins_changed 64
   PASS

The 64 changed pins are the D pins of ``u_counters.g_bank[0..1].history1_count[31:0]``.
The frozen check of the ECO's sign-off found no change to the ports, pins, pin order,
outline, clock tree or placement against 1.0.1's final DEF.

.. image:: ../doc/images/castlebar_lpm_eco1_area.png
   :alt: the counter SRAM u_cnt_ram0 and the logic on both sides of it, the ECO's cells highlighted
   :width: 900

The picture (``make eco1-picture``, from the S03 build) shows the area that holds all
174 new cells, highlighted, with the wires hidden. They lie among the count and
history registers on both sides of ``u_cnt_ram0``.

Counter loop timing
-------------------

The ECO stage times the loop at SS in the router's session, on OpenROAD's extraction
of the routed DEF, before and after the change:

.. list-table:: Worst setup slack into the count registers (ps)
   :header-rows: 1

   * - Bank
     - 1.0.1
     - 1.1
   * - 0
     - +106.0
     - +69.4
   * - 1
     - +96.3
     - +56.7

The worst path in each bank still runs from a forwarding flag through the forwarding
mux and the incrementer. The ECO adds the OR2 at its end (25.5 to 27.6 ps) and the
load of an inverter and an AO22 on the flag's output. Bank 1's loop is now the top's
worst path: sign-off and flat timing give +56.7 ps at SS, against +70.6 ps for 1.0.1,
whose worst path lay elsewhere. Hold into the count registers rose from +38.1 and
+43.1 ps to +50.2 and +58.4 ps at FF.

Equivalence
-----------

The equivalence checker proved the resynthesized patched RTL against the patched RTL
(``top-synth-equivalence`` with ``ECO`` set, 1,318 of 1,318 points) and the ECO's
final netlist against the resynthesized one (``eco1-netlist-equivalence``, 4,722 of
4,722 points). ``eco1-equivalence-test`` ran the second proof with 1.0.1's final
netlist in the ECO's place and got exit 1, not equivalent, at the counter SRAMs'
write data. A direct proof of the ECO's final netlist against the patched RTL ended
inconclusive with every hint set tried (``tools/README.rst``), and is not part of
the run. The sign-off command's own equivalence check (final netlist against the
resynthesized netlist) and its RTL check passed.

The patched bench on 1.0.1
--------------------------

``make eco1-bench-test`` builds the patched bench with the frozen RTL, which wraps,
and passes only if ``test=counters`` fails at a saturation check. In S03::

   frozen RTL, test=counters: mismatch at 2121.370 ns (core cycle 2384): saturation: counter 0 read 0x00000000, expected 0xffffffff
   eco1-bench-test pass
