T07 to T09: the routed tile and its whole sign-off runs
========================================================

Level ``lpm_tile``, stages clock tree to GDS, whole sign-off run.

Two corners in the flow (T07). The first flow repaired timing at SS only, so hold at
FF was never repaired. The flow now repairs at the slow and the fast corner with
10 ps margins for setup and hold, since hold inside a block reads 4 to 6 ps worse in
flat timing of the slice. The clock tree then inserted 698 hold buffers instead of
173, and skew rose from 12.4 to 31.3 ps.

Repair on extracted wires (T07). The first ECO repaired against placement estimates,
because the router's extraction reached the timer only once the SPEF was written and
read back. The ECO now writes and reads the SPEF before repair. On the extracted tile
hold was +6.5 ps, and the ECO took it to +10.4 ps with 282 buffers and no router
marker.

Outline (T08 to T09). Grouping the match-flop gates (run T06) shrank the synthesized
area from 2,735 to 2,602 um2, and T08 routed at 49.1% utilization. The plan's sizing
rule on the measured areas gives 263 rows and a die of 91.46 x 73.17 um (T09).

.. list-table::
   :header-rows: 1

   * - Figure
     - T08 (93.83 x 75.06 um)
     - T09 (91.46 x 73.17 um)
   * - utilization after routing
     - 49.12%
     - 51.69%
   * - setup SS func / hold FF
     - +61.4 / +11.5 ps
     - +54.2 / +10.1 ps
   * - skew / port register offset
     - 20.9 / 10.6 ps
     - 31.6 / 22.5 ps
   * - clock slew at TT
     - 30.3 ps
     - 24.3 ps
   * - IR drop VDD / VSS
     - 0.215 / 0.249%
     - 0.222 / 0.229%
   * - wire length
     - 104,918 um
     - 101,540 um

Sign-off report of T09 (excerpt)::

   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   FAIL  mutants      1 of 2 items passed
   OPEN  record       0 of 1 items passed
   SIGNOFF FAIL lpm_tile (not signed off): 25 passed; failed: mutants; open: record

Mutants: 18 of 30 caught over all modules (85% needed), 80% in control logic. The
survivors lie in the entry write decode, the reset term of the valid enable, the key
pipe's valid bit, a stage's match bit and the isolation AND, which the bench did not
yet reach. Not checked in T09: antennas (the kit has none), and DRC on 44 of the die's
80 windows (the deck samples 36).

The tile has 1,251 hold buffers (7% of its cells), most on short scan hops from QN to
SI, because of the 10 ps hold margin at FF.
