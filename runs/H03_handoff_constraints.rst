H03: hand-off constraints that stand alone
==========================================

Inputs: the build of run S01 (commit 1674cc6), its sign-off reports and hand-off
folder. The probe ran with ``scripts/handoff/mean_arrival.tcl`` at commit 06563265,
and ``make handoff-sdc handoff handoff-check handoff-check-test HANDOFF_RUN=H03`` ran
on the S01 build at commits 06563265 to 081b6e0.

Cause
-----

In S01 the integrator's check read setup at FF 1.14 ps from sign-off in both modes.
The worst path there ends at ``scan_out[4]``, whose output budget counts from the
mean clock arrival at the registers through ``at_mean_arrival``, the sign-off
command's SDC helper. The hand-off constraints were the committed ones, which
source that helper.

The probe printed, for each corner and mode, the clock sinks that the helper
counts, their mean arrival and the reference pin it returns. Sign-off's setting is
OpenROAD with the routed layout and the corner's SPEF read before the constraints.
The integrator's setting is OpenSTA with the hand-off netlist, every tile timed by
its Liberty view:

.. list-table:: Mean arrival of ``clk`` at the top, S01 (both modes alike)
   :header-rows: 1
   :widths: 22 10 10 14 44

   * - Setting
     - Corner
     - Sinks
     - Mean, ps
     - Reference pin
   * - sign-off
     - SS
     - 1,606
     - 421.148
     - ``u_update_dist.rdata[30]$_DFF_P_/CLK``
   * - integrator
     - SS
     - 1,618
     - 420.260
     - ``u_result.g_tag[5].stage_tag[2]$_DFF_P_/CLK``
   * - sign-off
     - FF
     - 1,606
     - 241.666
     - ``u_nexthop.access_address[6]$_DFF_P_/CLK``
   * - integrator
     - FF
     - 1,618
     - 241.181
     - ``u_nexthop.lookup2_index[8]$_DFFE_PP_/CLK``

The twelve extra sinks are the clock pins of the eight tiles and the four SRAMs. In
OpenROAD the helper skips every block master of the database. A plain OpenSTA
session has no database, so it counts the clock pins of the tiles' timing models and
of the SRAMs as registers. The mean moves by 0.5 to 0.9 ps, so
another register becomes the reference, and the FF reference lies 1.14 ps from
sign-off's. ``reg_clk`` has 92 sinks and the same reference in both settings. The
router's form of the helper, which writes the top's Liberty views, counts 1,610 sinks
and chooses a third register. The reference differs between SS and FF in every
setting.

Fix
---

``make handoff-sdc`` writes the constraints of each level, mode and corner from an
OpenROAD session in sign-off's setting: routed DEF, the corner's hand-off SPEF,
then the committed constraints of the mode. The timer writes what it read
(``write_sdc``), so each budget names the reference pin that sign-off chooses at
that corner, and no helper, loop or variable remains. One file serves one mode at
one corner, twelve in all. The committed constraints stay as they are, since
sign-off reads them.

``make handoff-check`` now reads those files and nothing of the sign-off command. It
fails a file that sources another file, calls the helper, reads an environment
variable or leaves a port budget without a reference pin, and a session into which
the helper was brought or whose clocks stay ideal. It now checks the tile's hand-off
constraints against the tile's sign-off report as well.

Result
------

.. list-table:: Integrator's check on the S01 build against sign-off (ps)
   :header-rows: 1
   :widths: 30 16 16 16 22

   * - Figure
     - S01 check
     - H03 check
     - sign-off
     - H03 difference
   * - top setup ``func`` SS
     - 77.36
     - 77.36
     - 77.36
     - 0.00
   * - top setup ``func`` FF
     - 300.05
     - 301.19
     - 301.19
     - 0.00
   * - top setup ``shift`` SS
     - 7,588.91
     - 7,588.21
     - 7,588.21
     - 0.00
   * - top setup ``shift`` FF
     - 7,768.45
     - 7,767.31
     - 7,767.31
     - 0.00
   * - top hold, every mode, FF
     - 9.25
     - 9.25
     - 9.25
     - 0.00
   * - tile setup ``func`` SS
     - not checked
     - 59.69
     - 59.69
     - 0.00
   * - tile hold, every mode, FF
     - not checked
     - 14.91
     - 14.91
     - 0.00

All 16 figures of both levels equal sign-off's to 0.01 ps::

   castlebar_lpm
   setup_slack_func_FF_ns           301.19     301.19    +0.00
   setup_slack_shift_FF_ns         7767.31    7767.31    +0.00
   PASS 8 figures within 1 ps of sign-off

Bad inputs
----------

``make handoff-check-test`` copies the hand-off folder with the committed top
constraints under the hand-off names and runs the check on it. The check fails, as it
must: the file check reports that each file sources another one, and each of the
four sessions stops with "brought in the sign-off tool's mean-arrival helper".
``tests/standalone_sdc`` shows the file check failing on the committed constraints
of both levels, on a budget without a reference pin and on a missing file, and
passing a small correct file.

Not checked
-----------

The check compares SS and FF. The typical corner's hand-off constraints are written
in the same way but are not compared with sign-off's TT figures. The top's Liberty
views are still written from the committed constraints by the router, whose helper
chooses another reference, and their arcs were not compared with the hand-off
constraints' paths.
