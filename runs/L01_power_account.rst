L01: release 1.1's power by group
=================================

Inputs: release 1.1's routed tile (``build/lpm_tile``, unchanged from 1.0.1) and routed
top (``build/castlebar_lpm_eco1``) of closing run S05, commit 873feb4, with the power
tables, activity, loads and TT parasitics of their sign-off runs. Every figure is at
the typical corner over the virus window, 4710.770 to 6474.305 ns of the virus run
(1,984 cycles of 0.889 ns).

``make ECO=castlebar_lpm_eco1 power-account power-account-estimate`` wrote
``build/castlebar_lpm_eco1/analysis/power_account/`` (``tile``, ``top`` and
``estimate_final``). ``power-account`` reads each level's routed DEF, the TT Liberty that sign-off
read, sign-off's ``TT.spef``, its port loads and its activity annotation into one
session (``scripts/power_account/account.tcl``). The session recomputes every
instance's power and must agree with sign-off's ``power/instances.tsv``. It writes the
pins, the driven nets and each net's total, pin and wire capacitance.
``scripts/power_account/account.py`` then puts each instance in a group by its name,
its cell, the net that it drives and the registers that its logic feeds. Switching
power goes with the net that toggles and is split in the ratio of that net's wire to
pin capacitance. The flops' clock-pin power comes from a second pass of the same
session in which every flop pin but the clock is held still, so only the clock pin's
internal power is left. The rest of a flop's internal power is counted under
registers. The script fails unless the groups sum to the table.

.. list-table:: Sign-off's tables against the account
   :header-rows: 1

   * - Level
     - Session against table
     - Groups against table
     - Table's total column
   * - ``lpm_tile``
     - 39,951 instances, worst 0.000000 mW apart
     - 6.639702 mW, difference 0.000000000 mW
     - 6.639702 mW (+0.000000114 mW, the table's own rounding)
   * - ``castlebar_lpm_eco1``
     - 75,172 instances, worst 0.000000 mW apart
     - 23.037945 mW, difference 0.000000000 mW
     - 23.037945 mW (-0.000000369 mW, the table's own rounding)

Fed a table with one cell's internal power doubled, or with one row removed, the
script fails::

   ACCOUNT FAIL the session's power of _19127_ differs from the table's by 0.000791 mW
   ACCOUNT FAIL the table's columns sum to 6.640492137 mW and its total column to 6.639701501 mW
   ACCOUNT FAIL the session has 1 instances that the table lacks and lacks 0 of the table's

Tile
----

.. list-table:: ``lpm_tile``, 6.640 mW (sign-off run of S05)
   :header-rows: 1
   :widths: 34 9 8 9 10 10 9 11

   * - Group
     - mW
     - share
     - internal
     - switching on wire
     - switching on pins
     - leakage
     - cells
   * - clock root (buffers and nets before the gates)
     - 0.673
     - 10.1%
     - 0.210
     - 0.081
     - 0.382
     - 0.0000
     - 75
   * - clock gates (ICG cells)
     - 0.151
     - 2.3%
     - 0.151
     - 0
     - 0
     - 0.0001
     - 265
   * - gated clock branches (gate outputs, buffers behind)
     - 0.494
     - 7.4%
     - 0.168
     - 0.114
     - 0.211
     - 0.0002
     - 483
   * - flop clock pins
     - 1.006
     - 15.2%
     - 1.006
     - 
     - 
     - 
     - 
   * - registers (data side, Q nets)
     - 0.292
     - 4.4%
     - 0.241
     - 0.012
     - 0.037
     - 0.0018
     - 4,940
   * - compare logic
     - 1.959
     - 29.5%
     - 1.572
     - 0.080
     - 0.306
     - 0.0005
     - 4,230
   * - key isolation gates
     - 1.037
     - 15.6%
     - 0.471
     - 0.043
     - 0.523
     - 0.0001
     - 2,048
   * - key distribution (nibble nets, their buffers)
     - 0.794
     - 12.0%
     - 0.074
     - 0.152
     - 0.568
     - 0.0000
     - 98
   * - clock gate enables and write decode
     - 0.000
     - 0.0%
     - 0.000
     - 0
     - 0
     - 0.0001
     - 640
   * - encoder and read-back logic
     - 0.000
     - 0.0%
     - 0.000
     - 0
     - 0
     - 0.0004
     - 2,234
   * - repair buffers
     - 0.051
     - 0.8%
     - 0.025
     - 0.002
     - 0.024
     - 0.0007
     - 864
   * - hold buffers
     - 0.151
     - 2.3%
     - 0.120
     - 0.005
     - 0.026
     - 0.0001
     - 683
   * - other (fillers, taps, ties)
     - 0.030
     - 0.5%
     - 0.011
     - 0.003
     - 0.017
     - 0.0000
     - 23,391
   * - total
     - 6.640
     - 
     - 4.049
     - 0.492
     - 2.094
     - 0.0039
     - 39,951

No output port toggles in the window, so the 35 fF port loads carry no power. The clock
network is 2.324 mW (35%). Of the flops' clock pins, the 512 match flops take
0.70 mW (0.087 mW a stage), the key pipe 0.192 mW, the encoder 0.056 mW, read-back
0.045 mW and the update registers 0.014 mW. The 4,160 store flops are not clocked in
the window. The match flops' data pins do not toggle either: every entry keeps
matching through the virus window, so the stage gates stay open and the flops are
clocked every cycle to reload the same value.

The compare logic is 1,980 ``XOR2x2`` cells with 1.944 mW, 1.566 mW of it internal.
The isolation gates (1,792 ``NOR2x1`` and 256 ``AND2x2``) are 1.037 mW, and their
``key_isolated`` nets toggle at the key's rate because no entry misses, so in this
window isolation costs power and stops nothing. Key distribution is 0.794 mW, of which
0.152 mW is wire (552 fF on the toggling nets) and 0.568 mW is the isolation gates'
input pins (2,063 fF). 94 of its 98 buffers were added by repair and are counted
here, not under repair. Of the hold buffers, 277 on the key inputs take 0.106 mW and
61 behind the key pipe 0.045 mW. Leakage is 0.004 mW in all.

Top
---

.. list-table:: ``castlebar_lpm_eco1``, own standard cells 4.387 mW (sign-off run of S05)
   :header-rows: 1
   :widths: 34 9 8 9 10 10 9 11

   * - Group
     - mW
     - share of 4.387
     - internal
     - switching on wire
     - switching on pins
     - leakage
     - cells
   * - clock root
     - 0.707
     - 16.1%
     - 0.245
     - 0.172
     - 0.290
     - 0.0004
     - 85
   * - clock gates
     - 0.034
     - 0.8%
     - 0.034
     - 0
     - 0
     - 0.0000
     - 44
   * - gated clock branches
     - 0.426
     - 9.7%
     - 0.156
     - 0.095
     - 0.175
     - 0.0009
     - 75
   * - flop clock pins
     - 1.211
     - 27.6%
     - 1.211
     - 
     - 
     - 
     - 
   * - registers (data side, Q nets)
     - 0.339
     - 7.7%
     - 0.315
     - 0.007
     - 0.015
     - 0.0008
     - 1,698
   * - key and update distribution (logic, nets and buffers to the tiles)
     - 1.349
     - 30.8%
     - 0.443
     - 0.685
     - 0.218
     - 0.0028
     - 1,709
   * - select, register port, clock gate enables
     - 0.000
     - 0.0%
     - 0.000
     - 0
     - 0
     - 0.0000
     - 371
   * - next-hop path and SEC-DED
     - 0.001
     - 0.0%
     - 0.000
     - 0
     - 0
     - 0.0011
     - 1,157
   * - counters (with the ECO's gates)
     - 0.018
     - 0.4%
     - 0.008
     - 0.004
     - 0.005
     - 0.0004
     - 1,028
   * - result
     - 0.012
     - 0.3%
     - 0.003
     - 0.004
     - 0.005
     - 0.0001
     - 327
   * - repair buffers
     - 0.156
     - 3.6%
     - 0.055
     - 0.073
     - 0.021
     - 0.0069
     - 3,402
   * - hold buffers
     - 0.131
     - 3.0%
     - 0.103
     - 0.004
     - 0.024
     - 0.0001
     - 928
   * - other
     - 0.002
     - 0.0%
     - 0.000
     - 0.001
     - 0.000
     - 0.0001
     - 64,336

The top's clock network is 2.378 mW, and its flops' clock pins are the result unit's
0.409 mW, key and update distribution's 0.286 mW, the counters' 0.255 mW and the
next-hop path's 0.214 mW. Key and update distribution is the one group where wire
leads: 0.685 mW of its 0.904 mW switching is on 2,441 fF of wire in the trees to the
tiles, which hold 1,497 buffers (1,267 of them added by repair).

.. list-table:: The top's ``power_mw`` as sign-off sums it, and the slice
   :header-rows: 1

   * - Item
     - sign-off mW
     - slice account mW
   * - the top's own standard cells
     - 4.387
     - 4.387
   * - eight tiles, each at its own run's 6.640
     - 53.118
     - 53.118
   * - four SRAMs, the kit's Liberty view in the table
     - 18.651
     - 
   * - four SRAMs, the specification's ``macro_mw`` (4 + 4 + 6 + 6)
     - 20.000
     - 
   * - SRAMs by access rate (``make virus-power``)
     - 
     - 9.986
   * - total
     - 96.156 (difference to ``power_mw`` 0.000000000)
     - 67.491

Sign-off counts each tile at its own run's power, so the release 1.3 goals at the two
levels are tied. At 6.00 mW a tile, the top would be 96.156 - 8 x 0.640 = 91.036 mW,
which leaves 0.036 mW to come off the top's own cells or lower tiles to meet 91.0 mW.

Bench runs' windows
-------------------

From S05's ``power_windows.tsv`` and ``power_runs.txt`` (not rerun here)::

   PASS tile: virus 6.640 mW (u_tile4, 4711.0 to 6474.5 ns), next test=both_resets at most 2.430 mW (u_tile0), margin 2.73 times
   PASS top: virus 4.387 mW (top, 4711.0 to 6474.5 ns), next test=reg_reset at most 4.027 mW (top), margin 1.09 times
   PASS slice: virus 67.492 mW (slice, 4711.0 to 6474.5 ns), next test=reg_reset at most 31.711 mW (slice), margin 2.13 times

   test=virus                 4710.8-6474.3           4.1186        2.4407      0.0039    6.5633    100.0%     11
   test=both_resets              0.0-5216.3           0.7375        0.5839      0.0042    1.3256    100.0%      3

The top's own cells keep the virus run highest by 0.360 mW over ``test=reg_reset``.
A cut in the top's own cells that acts in the virus window and not in the reset run's,
key and update distribution for example, can take at most that much before
``test=reg_reset`` becomes the highest, unless that run falls with it. The tile has
4.2 mW of room.

The estimate against sign-off
-----------------------------

``make power-account-estimate`` runs the virus run alone on the bench with a tile DEF
as ``u_tile0``, and groups the result of ``scripts/power_runs/power.tcl``, which now
writes the run's per-instance table when ``POWER_INSTANCES`` is set. Wires are
estimated from the placement as in ``make power-runs``. On the routed tile it took
6 min 29 s with 4 threads (the bench build 210 s), and it gives the same 6.563 mW as
S05's ``power_runs.txt``.

.. list-table:: Estimate of the routed tile against sign-off (mW)
   :header-rows: 1

   * - Group
     - estimate
     - sign-off
     - error
     - switching on wire, estimate / sign-off
   * - clock root
     - 0.603
     - 0.673
     - -10.4%
     - 0 / 0.081
   * - clock gates
     - 0.166
     - 0.151
     - +10.2%
     - 0 / 0
   * - gated clock branches
     - 0.383
     - 0.494
     - -22.5%
     - 0 / 0.114
   * - flop clock pins
     - 1.042
     - 1.006
     - +3.6%
     - 
   * - registers
     - 0.301
     - 0.292
     - +3.0%
     - 0.017 / 0.012
   * - compare logic
     - 1.967
     - 1.959
     - +0.4%
     - 0.086 / 0.080
   * - key isolation gates
     - 1.045
     - 1.037
     - +0.8%
     - 0.052 / 0.043
   * - key distribution
     - 0.817
     - 0.794
     - +2.9%
     - 0.175 / 0.152
   * - repair buffers
     - 0.053
     - 0.051
     - +3.7%
     - 0.003 / 0.002
   * - hold buffers
     - 0.153
     - 0.151
     - +1.1%
     - 0.006 / 0.005
   * - other groups
     - 0.033
     - 0.030
     - 
     - 
   * - total
     - 6.563
     - 6.640
     - -1.2%
     - 

The estimate leaves the clock nets without wire: every clock net's wire capacitance in
its session is 0 (``clknet_0_clk`` 25.8 fF of pins and no wire, against 10.3 fF of wire
in sign-off's parasitics), which takes 0.195 mW of wire switching off the clock. Its
clock root and branches are 10% and 23% low, while the gates and the flops' clock pins
read 10% and 4% high (the cause of the latter was not looked into). The data groups
agree within 4%. A change to the clock tree has to be judged by sign-off, or by the
estimate with this bias in mind.

Not measured
------------

The groups of any run but the virus run, so the split of ``test=reg_reset``'s 4.027 mW
at the top is not known. The SRAMs' power rests on the kit's abstract views and the
specification's figures. Glitches are not counted, as in sign-off. The split of a
flop's internal power into clock pin and data side is the session's Liberty model with
the data pins held still, not a measurement of its own. The estimate was run on the
routed DEF only, not on the clock-tree or global-route stages. No layout or RTL change
was tried, so the gain of any lever above is not measured.
