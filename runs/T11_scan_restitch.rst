T11 and P09: scan chains reordered by clock leaf after the clock tree
======================================================================

Levels ``lpm_tile`` (T11, placement to GDS and views) and ``castlebar_lpm`` (P09,
synthesis to GDS and views, on the tile views of T11). The figures before the change
are those of the databases behind T10 and P08.

Cause. The chains were stitched by location after global placement, before the clock
tree existed. Along the tile's two chains 4,165 of the 4,938 hops joined flops on
different clock leaves, and the skew between leaves, with the 10 ps hold margin at FF,
left 938 hops behind hold buffers. Of the tile's 1,251 hold buffers 998 drove a scan
input, and at the top 561 of 1,479. One of the tile's worst hops, which just meets
the margin with no buffer, shows the skew between two leaves::

   u_key_pipe.shift[3].key[4]$_DFF_P_/QN -> u_key_pipe.shift[2].key[4]$_DFF_P_/SI
   clock network delay  111.4 ps (launch)  133.0 ps (capture)
   library hold time      7.3 ps
   slack                 10.4 ps

Fix. The hook after the clock tree now reorders every chain before the timing repair
there. Each chain keeps its flops, its first and last flop and so its ports and the
end next to its scan output. Its flops are grouped by the net on their clock pins,
and the walk finishes one leaf before it takes the next, each time going to the
nearest flop left. Each leaf's path is shortened by 2-opt, and the leaf of the last
flop comes last. At the top the chains through the tiles are left alone, and each
synchronizer's second stage stays right behind its first. The stitch after global
placement stays, because the placed database must hold complete chains for the
placement checks and the equivalence check, and its order by location gives the
chain ends that the reorder keeps.

Leaf changes along the chains fell from 4,149 to 504 on the tile and from 823 to 113
at the top. The clock-tree stage's hold repair inserted 269 buffers on the tile
instead of 641, and 637 at the top instead of 748. The remaining worst hold paths
before the ECO are port paths: ``scan_in[0]`` into the first flop of chain 0
(+2.1 ps) and ``upd_data`` into its input registers (+10.4 ps) on the tile, and
``rp_addr`` into the register port's held address at the top (-2.0 ps).

Outline. With fewer hold buffers the routed tile on the outline of T09 reached only
50.7% utilization (3,211 um2 of cells and taps). The plan's sizing rule gives a core
of 6,175 um2 and 261 rows, but at 261 rows one global-route edge stayed a track
over capacity (the tightest gcells lay at 40, 58 um), so the tile has 262 rows and
a die of 91.125 x 72.9 um (6,643 um2). The top's geometry script takes the tile from its abstract, and the
channels between tiles are 2.19 um.

.. list-table:: Tile, after routing
   :header-rows: 1

   * - Figure
     - T10
     - T11
   * - die
     - 91.463 x 73.17 um
     - 91.125 x 72.9 um
   * - hold buffers (final / before the ECO)
     - 1,251 / 976
     - 655 / 434
   * - hold buffers on scan hops
     - 998
     - 342
   * - cell area
     - 3,249.7 um2
     - 3,207.8 um2
   * - utilization (cells and taps over core)
     - 51.69%
     - 51.41%
   * - hold WNS at FF, ``func`` / ``shift``
     - +10.2 / +10.2 ps
     - +15.1 / +15.1 ps
   * - setup WNS at SS (flow constraints)
     - +24.6 ps
     - +20.0 ps
   * - clock skew at SS
     - 31.5 ps
     - 28.7 ps
   * - wire length
     - 101,696 um
     - 112,320 um
   * - of it, scan hops (flop to flop distance)
     - 6,754 um
     - 16,053 um
   * - shift power at TT
     - 1,470.2 uW
     - 1,475.0 uW
   * - global-route overflow, router markers
     - 0, 0
     - 0, 0

.. list-table:: Top, after routing
   :header-rows: 1

   * - Figure
     - P08
     - P09
   * - hold buffers (final)
     - 1,479
     - 1,067
   * - hold buffers on scan hops
     - 561
     - 67
   * - cell area
     - 1,483.1 um2
     - 1,433.3 um2
   * - spine utilization (cells and taps over spine rows)
     - 8.82%
     - 8.44%
   * - hold WNS at FF, ``func`` / ``shift``
     - +5.9 / +5.9 ps
     - +5.7 / +5.7 ps
   * - setup WNS at SS, ``func``
     - +104.1 ps
     - +107.3 ps
   * - wire length
     - 161,867 um
     - 159,815 um
   * - standard-cell shift power at TT
     - 1,080.4 uW
     - 1,084.3 uW
   * - global-route edges over the adjusted capacity, router markers
     - 0, 0
     - 4 (all with free tracks), 0

The hold buffers are the instances that the repair names ``hold*``, and a buffer is
on a scan hop when the buffers behind it reach a scan input. Slack is read at FF on
the extracted wires of the final database, in each mode's sign-off constraints
(``scan_en`` held at 0 in ``func``). The wire length is the routed length of every
signal net in the final database. Shift power is the power report at TT on the
extracted wires in the ``shift`` constraints, with every flop output and scan input
toggling 0.5 times a cycle and every other input held. At the top it leaves
out the tiles and SRAMs.

Of the tile's 655 hold buffers, 221 came from the ECO, which found one endpoint
under its 10 ps margin (the ``scan_in[0]`` path) and took the worst hold slack to
+15.1 ps. A trial on the outline of T09, with the same walk but without 2-opt, kept
the ECO idle and ended with 397 hold buffers, 107,333 um of wire and 1,459.9 uW in
shift. In wire length the hold buffers saved do not pay for the longer scan hops.
The flops of one leaf spread over a half-perimeter of about 27 um, so the hops grow
from 1.4 to 3.3 um on average and the tile's wire by 10%. Shift power stays within 0.4% at both levels.

The sign-off command's slack and electrical checks pass at both levels (``signoff
run ... --only slack,electrical``)::

   lpm_tile       PASS slack 30 of 30, electrical 13 of 13
                  setup_slack_ns=0.05969 hold_slack_ns=0.014906
   castlebar_lpm  PASS slack 42 of 42, electrical 13 of 13
                  setup_slack_ns=0.11463 hold_slack_ns=0.009184

Against T10 and P08 (+54.2 / +10.1 ps and +110.2 / +5.4 ps) both setup and hold
slack improved.

The scan shift simulation passes on the routed netlists of both levels (``make
scan-shift``): the tile's chains hold 2,604 and 2,336 flops, the top's own 1,602 and
88, and every chain of the slice shifts its pattern through in 3,180 shifts at
10 ns.

In the routed top each of the five synchronizers' second stages follows its first
stage on chain 17. The reorder's guards were seen to fail: on its first trial at the
top it stopped (FLW-1011) where SRAM input pins were taken for scan inputs, and with
every register-port flop declared paired it stops (FLW-1015) because chain 17 would
end on a paired flop.

On the new outline the placed tile is still proven equal to the RTL (``make
tile-equivalence``), and its early sign-off passes (``make tile-early``).

Not checked: the whole sign-off of either level (and so DRC, LVS, IR and the levels
check), flat timing and flat IR of the slice, the per-alignment tile IR, the
equivalence of the routed netlists, whose chains the reorder changed, and mutants. The tile's
layout check fails on placed utilization (49.1% over 6,291 um2 of rows, against a
band of 36% to 49%), because the band assumes that the clock tree and repair add at
least 3 points after placement, and T11 adds 2.3.
