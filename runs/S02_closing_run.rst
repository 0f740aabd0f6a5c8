S02: closing run of release 1.0.1
==================================

Commit 50f5b89, cloned into an empty folder with an empty build folder, and run as
one command::

   make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN=S02

at the flow's pinned thread counts (8 for the layout, 8 for the tile's sign-off, 10
for the top's). It started at 22:57:21 UTC and ended at 01:01:22 (7,441 s) with exit
status 0::

   build/signoff_castlebar_lpm.status:0
   build/signoff_checks_after.status:0
   build/signoff_checks_beside.status:0
   build/signoff_lpm_tile.status:0
   sign-off passed at every level, and every check of the project passed

Both levels give SIGNOFF PASS, and ``runs/signoff.csv`` holds their figures::

   SIGNOFF PASS lpm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS castlebar_lpm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lock check of both runs covers every file under ``rtl/`` as frozen at release
1.0, and passed. The release bars were applied to the same build in runs of their
own (section "Release" below).

What changed since S01
----------------------

The hand-off constraints are written for each level, mode and corner with every port
budget resolved to a reference pin, and the integrator's check reads them with no file
of the sign-off command and covers the tile too (run H03). The ECO stage extracts
the routed level as sign-off does and gives sign-off's figures of its result (run
F11). The tile's hold repair in the ECO stage therefore started from 1.4 ps instead of
2.1 ps and placed other buffers, so the tile's layout and views differ from S01's and
the top was laid out again on them. ``make signoff`` stamps the hand-off with the
commit it started from. The RTL, the constraints and the flow settings are unchanged.

The top's signal pins are placed by the flow around its placed logic, so 211 of its
248 signal pins moved along their edges against S01 (compared in the two hand-off
LEFs). The tile's 123 pins, the outline, the bump sites and the supply pins are
unchanged. Release 1.0.1 is therefore not pin-compatible with release 1.0.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - S01 tile
     - S02 tile
     - S01 top
     - S02 top
   * - setup slack at SS (ps)
     - +59.7
     - +60.5
     - +77.4
     - +71.0
   * - hold slack at FF (ps)
     - +14.9
     - +14.9
     - +9.2
     - +9.1
   * - die (um2)
     - 6,643
     - 6,643
     - 80,000
     - 80,000
   * - cell area (um2)
     - 3,207.8
     - 3,209.9
     - 1,456.3
     - 1,431.2
   * - placed cells
     - 16,694
     - 16,722
     - 11,188
     - 10,767
   * - hold buffers
     - 655
     - 683
     - 832
     - 928
   * - wire length (um)
     - 112,161
     - 112,180
     - 163,354
     - 160,203
   * - mean clock arrival at SS (ps)
     - 219.9
     - 219.9
     - 421.1
     - 367.0
   * - sign-off IR, worst rail (%)
     - 0.233
     - 0.233
     - 1.087
     - 1.086
   * - sign-off power (mW)
     - 6.635
     - 6.640
     - 96.17
     - 96.15
   * - mutants caught, all / control
     - 30/30, 20/20
     - 30/30, 20/20
     - 28/30, 20/20
     - 28/30, 20/20
   * - lines, branches covered (%)
     - 100, 100
     - 100, 100
     - 99.2, 97.3
     - 99.2, 97.3

The top's tree came out 54 ps shorter at SS than in S01 (mean register arrival 367.0
against 421.1 ps) and its setup slack 6.4 ps smaller. Its worst path runs from the
lookup's index register through the SEC-DED decode into the register that keeps the
index of the last error (``u_nexthop.lookup2_index[8]`` to
``u_nexthop.event_index[8]``), as in S01 but from another start. The tile's figures
moved by less than 1 ps.

Project checks
--------------

Every check passed, beside the top's sign-off and after it: the figures of both
levels against the targets, the layout check of the placed tile, flat timing, the
scan shift simulation, the equivalence proofs, the pictures, the hand-off
constraints, flat IR and its maps, the eight tile alignments, the virus power
account, the power of every run and its busiest windows, the hand-off views, the
integrator's check and its bad-input test. The integrator's check gives all 16
figures of both levels equal to sign-off's::

   castlebar_lpm
   setup_slack_func_SS_ns            70.95      70.95    +0.00
   setup_slack_func_FF_ns           287.09     287.09    +0.00
   hold_slack_func_FF_ns              9.05       9.05    +0.00
   PASS 8 figures within 1 ps of sign-off
   handoff-check test PASS: the check fails on constraints that call the helper, in the file check and in all 4 sessions

The hand-off manifest names commit 50f5b890c3cf without a mark, since the run now
stamps the commit it started from before it rewrites the pictures and
``runs/signoff.csv``. The ``handoff-check`` row has left ``signoff/pending``, which is
empty.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure in S02
     - Limit
   * - flat timing, setup at SS / hold at FF, both modes
     - +70.6 / +9.1 ps
     - >= 0
   * - tile to top mean clock arrival, SS / FF
     - 25.0 / 22.6 ps
     - 40 ps
   * - clock skew in the tile / across the slice (SS)
     - 28.7 / 50.4 ps
     - 80 / 100 ps
   * - SLVT share, tile / top
     - 0.11% / 5.99%
     - 28%
   * - tile utilization after routing
     - 51.45%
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
     - 0.644% / 0.618% (4.51 / 4.32 mV)
     - 3%
   * - each tile alone, worst alignment, 1.2 times, VDD / VSS
     - 0.660% (``u_tile3``) / 0.635% (``u_tile4``)
     - 3%
   * - virus power account
     - 67.485 mW, every analysis agrees or its difference is stated
     - one account
   * - power of every bench run, tile netlist, whole run
     - virus 6.563 mW, next 1.326 mW (``test=both_resets``)
     - virus highest
   * - busiest window of every run, tile / top cells / slice
     - virus 6.640 / 4.381 / 67.486 mW, next at most 2.430 (``test=both_resets``) /
       4.020 / 31.704 mW (``test=reg_reset``), margins 2.73, 1.09 and 2.13 times
     - virus highest at each level
   * - integrator's check of the hand-off, both levels
     - 16 of 16 figures equal, 0.00 ps apart
     - within 1 ps of sign-off

SRAM banks in the flat IR
-------------------------

Bank 1 reads worse than bank 0 because its SRAMs sit nearer the worst nodes and
draw on the same bumps. Both cases share the worst node of each rail: the leaf clock
buffer ``clkbuf_leaf_1_clk`` of ``u_tile7`` at (340.038, 65.070) um on VDD and of
``u_tile3`` at (340.038, 135.540) um on VSS, both on M1 near the tile's edge on the
spine. At 1.2 times the VDD node drops 4.24 mV (0.605%) with bank 0 and 4.51 mV
(0.644%) with bank 1, the VSS node 4.12 and 4.32 mV. ``make ir-banks`` solved the
grid once for each SRAM alone, and those solves rebuild the difference between the
cases to 0.003 mV at every node but the SRAMs' own. At 1.0 times ``u_cnt_ram1`` adds
0.508 mV at the VDD node against 0.388 mV for ``u_cnt_ram0``, and ``u_nh_ram1`` adds
0.104 mV against 0.001 mV for ``u_nh_ram0``, which stands 145 um away. ``u_cnt_ram1``
stands 9 um east of the two nodes, between the bump columns at x = 325 and 375 um,
while ``u_cnt_ram0`` lies under the column at 325 um, 23.5 um from its VDD bump. The
tiles and the top's cells give the nodes the same 3.14 mV (VDD) and 3.02 mV (VSS) in
both cases, and each SRAM's grid of M5 to M9 straps and vias matches its twin's
exactly, so the difference follows from the floorplan and shows no fault in the grid.

Lines from ``build/analysis/ir_banks/banks.rpt``::

   VDD drop at u_tile7/clkbuf_leaf_1_clk (340.038, 65.070) um, by load
   u_cnt_ram0.u_ram alone     0.388    0.466  (-15.7, +36.4), 39.7
   u_cnt_ram1.u_ram alone     0.508    0.610  (+8.9, +36.4), 37.5
   u_nh_ram0.u_ram alone      0.001    0.001  (-139.9, +36.3), 144.5
   u_nh_ram1.u_ram alone      0.104    0.125  (-46.6, +36.3), 59.0
   bank1 - bank0 x1.2: run 0.268 mV, SRAM solves 0.268 mV, error 0.000 mV
   PASS ir banks: case differences rebuilt within 0.010 mV

``ir-banks`` joined ``make signoff`` after S02 started (commit 56de7d7). It was run
on the S02 build by itself afterwards, and took 47 s. Strap and via counts over each
SRAM were read from the routed DEF of S01 by a scratch script, not by a make target;
S02's grid is built by the same unchanged scripts. In the bank-1 case the top's
cells keep their virus power, because no bank-1 workload was simulated.

Not checked
-----------

The sign-off DRC ran on 36 of the tile's 80 windows and 160 of the top's 800. The
SRAMs' timing and power rest on typical-only and abstract views. The sign-off's own
check of the top's final netlist against the RTL left 5 of 6,280 compare points to
20,000 random cycles (bits of ``u_nexthop.access_word``); the equivalence checker
proved every point in the same run. Two mutants of the top survive, as in S01. The
integrator's check compares SS and FF, not the typical corner's hand-off
constraints. The ECO stage's repair session still times the tile's port budgets
against another reference register than sign-off (run F11), and the stage does not
stop on its one-corner figures. No pin table holds the top's pins across rebuilds.

Release
-------

The release bars were applied to the build of S02 at both levels after the run, each
in a run of its own with ``--release`` and its own output folder, side by side::

   signoff run signoff/lpm_tile.toml --release -j 8 --out build/lpm_tile/signoff_release
   SIGNOFF PASS lpm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff run signoff/castlebar_lpm.toml --release -j 8 --out build/castlebar_lpm/signoff_release
   SIGNOFF PASS castlebar_lpm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's release counts mutants over the top's bench alone, which leaves the two
survivors of the key pipe's valid bits (28 of 30, bar 26). Both release runs compared
their figures with the ones S02 recorded and passed.
