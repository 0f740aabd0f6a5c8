S01: one make signoff from a clean checkout
============================================

Commit 1674cc6, cloned into an empty folder with an empty build folder, and run as
one command::

   make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN=S01

at the flow's pinned thread count (8 for the layout, 8 for the tile's sign-off, 10
for the top's). The run built the tile from its RTL to GDS with its ECO stage and its
views, ran the tile's whole sign-off beside the top's layout run, then the top's whole
sign-off with the tile's report, with the project's checks beside it and after it.
It started at 18:28:49 UTC, its top sign-off ended at 19:43:37, and the whole command
ended at 21:08:10 (9,561 s). It ended with exit status 2, because the hand-off check
failed (below); both sign-off runs and every other check passed::

   build/signoff_castlebar_lpm.status:0
   build/signoff_checks_after.status:2
   build/signoff_checks_beside.status:0
   build/signoff_lpm_tile.status:0
   sign-off did not pass at every level

Both levels give SIGNOFF PASS, and ``runs/signoff.csv`` holds their figures::

   SIGNOFF PASS lpm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS castlebar_lpm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The release bars were applied to the same build in runs of their own (section
"Release" below).

What changed since T10 and P08
-------------------------------

The scan chains are reordered by clock leaf after the clock tree (run T11), and the
tile outline was re-derived for the smaller routed area: 91.125 x 72.9 um, 262 rows.
The ECO and scan-swap scripts are one script each for both levels (F06). The views'
parasitics are extracted in OpenROAD with each via's resistance, so the tile's
Liberty views that the top is timed with, the flat timing and the hand-off share the
sign-off's extraction. The bench has the register-port reset during an acknowledge
and better tests for the mutant survivors (M02), and the tile has a bench of its own
at its ports. The top's abstract is open on the tiles' M6 bands and on the M7 over
the tiles (H02). The RTL is unchanged since its freeze at b3aeb78.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - T10
     - S01 tile
     - P08
     - S01 top
   * - setup slack at SS (ps)
     - +54.2
     - +59.7
     - +110.2
     - +77.4
   * - hold slack at FF (ps)
     - +10.1
     - +14.9
     - +5.4
     - +9.2
   * - die (um2)
     - 6,692
     - 6,643
     - 80,000
     - 80,000
   * - cell area (um2)
     - 3,249.7
     - 3,207.8
     - 1,483.4
     - 1,456.3
   * - placed cells
     - 17,282
     - 16,694
     - 11,528
     - 11,188
   * - hold buffers
     - 1,251
     - 655
     - 1,479
     - 832
   * - wire length (um)
     - 101,540
     - 112,161
     - 161,753
     - 163,354
   * - sign-off IR, worst rail (%)
     - 0.229
     - 0.233
     - 1.10
     - 1.087
   * - sign-off power (mW)
     - 6.626
     - 6.635
     - 96.19
     - 96.17
   * - mutants caught, all / control
     - 28/30, 20/20
     - 30/30, 20/20
     - 27/30, 20/20
     - 28/30, 20/20
   * - lines, branches covered (%)
     - 100, 100
     - 100, 100
     - 99.2, 97.3
     - 99.2, 97.3

The top's setup slack fell from +110.2 to +77.4 ps. Its worst path now runs from
the next-hop word register of bank 0 through the SEC-DED decode into the register
that keeps the index of the last error (``u_nexthop.g_bank[0].word[40]`` to
``u_nexthop.event_index[2]``), inside the spine, after the top was placed again
around the smaller tiles. The tile's wire grew by 10% because the reordered chains
hop further inside each clock leaf (T11).

Project checks
--------------

Beside the top's sign-off, every check passed: the figures of both levels, the layout
check of the placed tile, flat timing, the scan shift simulation, the equivalence
proofs and the pictures. After it, the targets, flat IR and its maps, the eight tile
alignments, the virus power account, the power of every run and its busiest windows,
and the hand-off views passed. The integrator's timing check of the hand-off views
failed on the setup slack at FF, 1.14 ps from the sign-off's in both modes (300.05
against 301.19 ps in ``func``), over its 1 ps tolerance. The worst setup slack (SS)
and the worst hold slack (FF) agree to 0.01 ps. The path is the scan output
``scan_out[4]``, whose budget counts from the mean clock arrival at the registers.
The views' session sees each tile as a timing model, and probably takes that mean
over the top's own registers alone. This was not confirmed, and the miss stands in
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure in S01
     - Limit
   * - flat timing, setup at SS / hold at FF, both modes
     - +74.0 / +9.2 ps
     - >= 0
   * - tile to top mean clock arrival, SS / FF
     - 20.3 / 13.0 ps
     - 40 ps
   * - clock skew in the tile / across the slice (SS)
     - 27.8 / 51.5 ps
     - 80 / 100 ps
   * - SLVT share, tile / top
     - 0.11% / 8.06%
     - 28%
   * - tile utilization after routing
     - 51.41%
     - 51% to 53%
   * - channels between tiles
     - 2.187 um
     - 10 um
   * - scan shift on the routed netlists
     - 18 chains, 3,180 shifts at 10 ns, longest chain 2,604
     - 3,000 flops a chain
   * - equivalence of the final netlists with the RTL
     - tile 835 of 835, top 1,318 of 1,318 points proven
     - every point
   * - flat IR at 1.2 times, VDD / VSS, worse bank (bank 1)
     - 0.644% / 0.617% (4.51 / 4.32 mV)
     - 3%
   * - each tile alone, worst alignment, 1.2 times, VDD / VSS
     - 0.660% (``u_tile3``) / 0.633% (``u_tile4``)
     - 3%
   * - virus power account
     - 67.505 mW, every analysis agrees or its difference is stated
     - one account
   * - power of every bench run, tile netlist, whole run
     - virus 6.558 mW, next 1.325 mW (``test=both_resets``)
     - virus highest
   * - busiest window of every run, tile / top cells / slice
     - virus 6.635 / 4.441 / 67.506 mW, next at most 2.428 (``test=both_resets``) /
       4.157 / 31.821 mW (``test=reg_reset``), margins 2.73, 1.07 and 2.12 times
     - virus highest at each level

The flat IR's worst spots lie on leaf clock buffers at the centre of ``u_tile7``
(VDD) and ``u_tile3`` (VSS), 0.537% and 0.514% at 1.0 times. With the bank-0 SRAMs
loaded instead the drops read 0.606% and 0.587% at 1.2 times. The cause of the
difference between the banks was not looked into.

Not checked
-----------

The sign-off DRC ran on 36 of the tile's 80 windows and 160 of the top's 800. The
SRAMs' timing and power rest on typical-only and abstract views. The sign-off's own
check of the top's final netlist against the RTL left 6 of 6,280 compare points to
20,000 random cycles (bits 56 to 58 and three more of ``u_nexthop.access_word``);
the equivalence checker proved every point in the same run.

Release
-------

The release bars were applied to the build of S01 at both levels, each in a run of
its own with ``--release`` and its own output folder, the tile's beside the top's
sign-off and the top's beside the checks after it::

   signoff run signoff/lpm_tile.toml -j 6 --release --out build/lpm_tile/signoff_release
   SIGNOFF PASS lpm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff run signoff/castlebar_lpm.toml -j 8 --release --out build/castlebar_lpm/signoff_release
   SIGNOFF PASS castlebar_lpm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's release counts mutants over the top's bench alone, which leaves the two
survivors of the key pipe's valid bits (28 of 30, bar 26). Both release runs compared
their figures with the ones S01 recorded and passed.
