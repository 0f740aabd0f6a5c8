F01 to F05: the project's own analyses of the routed slice
==========================================================

Inputs: the routed top of run P06 and the routed tile of run T09 with their views.

F01, flat timing (``make flat-timing``). Both levels' netlists are linked flat, the
top's SPEF is read and the tile's SPEF under each ``u_tileN`` with ``-path``, one mode
and corner a session. All four sessions pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - func SS
     - func FF
   * - register setup / hold
     - +58.8 / +23.0 ps
     - +417.0 / +10.2 ps
   * - top to tile, setup / hold
     - +153.0 / +115.2 ps
     - +491.4 / +50.8 ps
   * - tile to top, setup / hold
     - +131.7 / +114.5 ps
     - +486.2 / +52.1 ps
   * - worst tile clock offset (limit 40 ps)
     - +7.6 ps
     - +4.6 ps
   * - skew across the slice (limit 100 ps)
     - 48.3 ps
     - 30.7 ps

On the top of 11:44, before run P05, the same script failed R8 with ``u_tile1`` at
+42.2 ps. Port paths are reported but not judged flat (worst port hold +5.9 ps at FF),
because the mean clock arrival of the flat design averages over all 41,000 registers.

F02, flat static IR (``make flat-ir``). Every cell of the top and of the eight tiles
(149,792 instances), fed at the 32 bump squares, 64.8 mW in all: each instance at its
power from the sign-off power tables of the virus window (the tile's of run T09 for
every tile, the top's of run P06), ``u_nh_ram0`` 3.99 mW and ``u_cnt_ram0`` 5.99 mW
from their access counts in that window (0.999 and 1.997 accesses a cycle), the other
two SRAMs 0. Worst VDD 0.455% (3.18 mV) at M1 (192.16, 135.54) um in ``u_tile1``'s key
pipe, worst VSS 0.484% (3.39 mV) at M1 (316.06, 117.18) um at the clock buffer of
``u_cnt_ram0``, against 2.5% at 1.0 times the virus power. An earlier run with the
top's own cell power estimated from assumed activity read VDD 0.699% and VSS 0.597%.

F03, tile alone under the top's straps (``make tile-ir``), all eight placements: worst
VSS 0.541% (3.79 mV) in ``u_tile4`` at M1 (97.74, 64.53) um, worst VDD 0.512% in
``u_tile1`` at M1 (192.16, 135.54) um, against 2.5%.

F04, scan shift (``make scan-shift-tile scan-shift-top``). The tile's two chains hold
2,650 and 2,290 flops; the top's 18 chains, with the tile netlist in all eight tiles,
hold 2,650 and 2,290 alternately for chains 0 to 15, 1,602 (chain 16, ``clk``) and 88
(chain 17, ``reg_clk``). A pattern of about 3,200 bits leaves every chain intact and
41,210 scan flops lie on a chain. A copy with one scan input cut fails
(``make scan-shift-cut``).

F05, power of every bench run (``make power-runs``): the tile netlist in place as
``u_tile0``, typical corner, wires estimated from placement. Virus 6.563 mW over its
window; the next highest, the ``entries`` run, 1.344 mW over its whole length. The
other runs are averaged over their whole length, so a short burst inside one of them
is not seen on its own; the margin is 4.9 times.

Checks that fail on a bad input were each shown failing once: a missing SPEF, a
600 ps clock (setup -254.4 ps), a power table eight times too large (VDD 3.10%),
a top DEF without M9, and a tile abstract that the top's vias miss.
