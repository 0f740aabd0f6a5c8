F12: why release 1.3's flat VSS drop rose
==========================================

Inputs: the flat IR analyses of ``castlebar_lpm_eco1`` (release 1.1) and
``castlebar_lpm_lp`` (release 1.3) in the build of closing run S07, with their SRAM
solves (``make ir-banks``), power tables and routed DEFs. Two further solves were run
on the flat views of that build, each in a folder of its own: the clock buffer of
``u_cnt_ram0`` loaded alone on both releases (``scripts/ir/sram_alone.tcl`` with a
table of that buffer), and 1.3's flat drop with that buffer moved (``scripts/ir/ir.tcl``
on a copy of the flat view). Nothing was committed and no sign-off run was made.

Every drop below is in percent of the 0.7 V supply with mV in parentheses, at 1.2
times the virus power unless 1.0 times is named. The current of a report line is
the whole rail's (the slice's power times the scale over 0.7 V), not a local one.

Measurement
-----------

Release 1.3 draws 58.933 mW at 1.0 times against 1.1's 67.491 mW, 12.7% less. All of
the saving is in the tiles (6.640 to 5.578 mW each), and the top's cells moved from
4.387 to 4.325 mW. The SRAMs draw 9.986 mW in both, so their share of the slice rose
from 14.8% to 16.9%. The tiles' own worst nodes fell with their power, from 0.618% to
0.488% on VSS and from 0.644% to 0.485% on VDD.

The top's supply network is the same in both releases. Its special nets agree shape
for shape (61,595 VDD and 61,264 VSS shapes, none different), and each SRAM solved
alone gives the same drop beside the 1.3 worst node in both builds (1.005 mV on VSS
for ``u_cnt_ram0`` at 1.0 times). The current
near that node did not rise either. The channel between ``u_nh_ram1`` and
``u_cnt_ram0`` draws 0.882 mW in 1.1 and 0.894 mW in 1.3, and the bump square from
(300, 100) to (350, 150) um falls from 8.157 to 7.794 mW.

In 1.3 one node is the worst on both rails and in both bank cases. It is the supply
pin of ``clkbuf_u_cnt_ram0_u_ram``, the BUFx6f that clocks ``u_cnt_ram0`` (30.9 uW,
44 uA at 1.0 times). The VSS map shows it as a single point. Off the two channel
rails beside it, no node of the bank-0 case exceeds 3.72 mV. Lines from ``ir_banks/banks.rpt`` of 1.3::

   VSS worst node of each case
   bank0    4.352  0.622    5.222  0.746  clkbuf_u_cnt_ram0_u_ram (317.520, 117.180) um M1
   bank1    4.121  0.589    4.945  0.706  clkbuf_u_cnt_ram0_u_ram (317.520, 117.180) um M1
   u_cnt_ram0.u_ram alone     1.005    1.206  (+6.8, -15.7), 17.1
   bank0 SRAMs                1.010    1.212
   rest of the load, bank0    3.342    4.010

The buffer alone, solved on each flat view, gives at its own node:

.. list-table:: Drop at the buffer's own node, buffer alone at 1.0 times
   :header-rows: 1
   :widths: 40 30 30

   * - Rail
     - 1.1
     - 1.3
   * - VSS
     - 1.473 mV (33 ohm)
     - 2.699 mV (61 ohm)
   * - VDD
     - 1.245 mV (28 ohm)
     - 2.935 mV (66 ohm)

Cause
-----

The rise comes from where ``clkbuf_u_cnt_ram0_u_ram`` sits on an unchanged grid, not
from the SRAM share or the current of its region. The channel between the two SRAMs has
short M1 and M2 followpins (x 302.94 to 319.03 um), which reach the upper layers only
through the via stacks under the M5 straps, every 2.7 um up to x 316.392 um on VSS and
316.200 um on VDD. The last 2.6 um of VSS rail and 2.8 um of VDD rail are fed from
one end only. In 1.1 the buffer was placed at (315.846, 116.640) um, with its VSS
node 0.28 um west of a stack. In 1.3 it is placed at (317.250, 117.180) um, with its
VSS node 1.13 um past the last stack and its VDD node 1.32 um past it. The resistance
that the buffer sees roughly doubles (33 to 61 ohm on VSS, 28 to 66 ohm on VDD), and
its own current then lifts its node by 2.70 mV on VSS and 2.94 mV on VDD at 1.0
times, 1.2 and 1.7 mV more than in 1.1.

At 1.2 times the 5.222 mV of the 1.3 VSS node are 3.239 mV from the buffer itself,
1.212 mV from the bank-0 SRAMs and 0.772 mV from the rest of the load. In 1.1 the
same three parts of its buffer node were 1.768, 1.217 and 0.872 mV. VSS is the rail
that shows it, because ``u_cnt_ram0`` alone lifts that node by 1.005 mV on VSS and
only 0.285 mV on VDD. The VDD node rose as well, from 0.352% to 0.631%, but 1.1's VDD
figure was set elsewhere (0.644% in ``u_tile7``), so the reported VDD drop fell
slightly although its worst node moved to the buffer.

The flow places each SRAM clock buffer 1.6 um outside the macro, level with its clock
pin (``flow/scripts/top_post_cts.tcl``), which is on the unfed end of these rails,
and detailed placement then settles it. In 1.1 it was settled 2.1 um west of that
spot, with two repair buffers (``load_slew4287``, ``load_slew4289``) at the rails'
east ends, and in 1.3 only 0.7 um west.

With the buffer moved back to x 315.846 um on its 1.3 row, in a copy of 1.3's flat
view, the worst VSS drop is 0.617% (4.32 mV, bank 1, ``clkbuf_leaf_1__02318_`` at
(283.23, 81.00) um) and the worst VDD drop 0.564% (3.94 mV, bank 1, ``u_cnt_ram1``).
That spot overlaps decap cells, which draw nothing, and was neither legalized nor
timed.

Figures
-------

.. list-table:: Release 1.1 against 1.3, flat analysis
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.1
     - 1.3
   * - slice power at 1.0 times
     - 67.491 mW
     - 58.933 mW
   * - tiles, top's cells, SRAMs at 1.0 times
     - 53.118, 4.387, 9.986 mW
     - 44.621, 4.325, 9.986 mW
   * - rail current at 1.2 times
     - 115.70 mA
     - 101.03 mA
   * - channel between ``u_nh_ram1`` and ``u_cnt_ram0``, at 1.2 times
     - 1.51 mA
     - 1.53 mA
   * - worst VDD
     - 0.644% (4.51 mV), bank 1
     - 0.631% (4.41 mV), bank 1
   * - worst VDD node
     - ``u_tile7/clkbuf_leaf_1_clk``, (340.04, 65.07) um
     - ``clkbuf_u_cnt_ram0_u_ram``, (317.52, 117.45) um
   * - worst VSS
     - 0.618% (4.32 mV), bank 1
     - 0.746% (5.22 mV), bank 0
   * - worst VSS node
     - ``u_tile3/clkbuf_leaf_1_clk``, (340.04, 135.54) um
     - ``clkbuf_u_cnt_ram0_u_ram``, (317.52, 117.18) um
   * - worst node in the tiles, VDD and VSS
     - 0.644%, 0.618%
     - 0.485%, 0.488%
   * - ``u_cnt_ram0`` clock buffer, VSS node, bank 0
     - 0.551% (3.86 mV)
     - 0.746% (5.22 mV)
   * - ``u_cnt_ram0`` clock buffer, VDD node, bank 1
     - 0.352% (2.47 mV)
     - 0.631% (4.41 mV)
   * - that buffer's VSS node from the last via stack
     - 0.28 um west of it
     - 1.13 um east of it
   * - 1.3 with the buffer moved, worst VDD and VSS
     - not run
     - 0.564%, 0.617%

A smaller rise of the same kind is at ``clkbuf_leaf_1__02318_``, a top clock leaf
at (283.23, 81.00) um below ``u_nh_ram1``, whose bin rose from 3.55 to 4.32 mV in bank
1. It becomes the worst VSS node once the SRAM buffer is moved, at 1.1's figure.

Smaller die
-----------

The worst node of the slice is set by one cell's position on a short rail end, and
not by the current of its region, so a 350 by 200 um die does not change it by its
size. The flow's placement rule puts all four SRAM clock buffers at the east or
west end of a channel's rails whatever the spine's length. From 1.1 to 1.3 um past
the last via stack, the buffer of ``u_cnt_ram0`` lifts its own node by 3.24 mV on VSS
and 3.52 mV on VDD at 1.2 times, about 0.5% of the supply, and those of
``u_nh_ram0`` and ``u_nh_ram1`` draw 17 uW, a little over half as much. The 3% limit
is still far off at 0.746%. A shorter spine can narrow the channels beside the
SRAMs, so that fewer straps cross their rails and more of each rail is fed from one
end. It also brings the SRAMs closer together, and the drop that each causes at its
neighbours then adds more. Neither was measured. Placing each SRAM clock buffer with
its supply pins over a via stack, as the moved buffer above was, or ending each
channel's rails on a stack beside the macro should remove the effect found here.

Not checked
-----------

- The 350 by 200 um die was not laid out or analyzed, and its section above is an
  inference from this slice's grid.
- The moved buffer position is not legal and was not timed or routed, so a real
  fix must be placed, routed and signed off.
- The rise at ``clkbuf_leaf_1__02318_`` was not split into its parts.
- The analyses per tile, release 1.2's top and the clock buffers of ``u_nh_ram0``
  and ``u_nh_ram1`` were not compared.
- Why detailed placement settled the buffer differently in the two releases was not
  traced past the positions named above.
- Only static drop was analyzed, and wire current density was not checked.
