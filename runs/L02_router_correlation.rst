L02: the router's session reads the tile's output budgets as sign-off does
==========================================================================

Inputs: release 1.1's routed tile of closing run S05 (commit 873feb4), its ECO
database ``5_3_eco.odb`` with the stage's own extraction ``eco_final.spef`` for the
router's session, the same layout as DEF in one-corner OpenSTA sessions, and the
sign-off command's timing reports of that tile (``signoff_full/timing``). All
sessions of this run read the committed constraints of release 1.1.

Cause
-----

The constraints give every port budget against the clock arrival at a reference
register, the register nearest the mean arrival of the tree. Both timers choose a
register within 0.1 ps of the mean once the wires are extracted, and both read the
input budgets alike. They differ in the arrival that they take at the reference
register for an output budget:

.. list-table:: Reference register's arrival at SS, path to ``rbk_data[28]`` (ps)
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - sign-off (``store[56].value_word[16]``)
     - router (``store[4].mask_word[0]``)
   * - setup at the output
     - 241.10, the late arrival
     - 198.55, the early arrival, plus 22.41 of shared clock path
   * - hold at the output
     - 198.70, the early arrival
     - 241.31, the late arrival, less 22.41
   * - setup and hold at an input
     - 241.10 and 198.70
     - 241.31 and 198.55

The router times the reference register like a capturing register, with the early
arrival for setup and the late one for hold and credit for the clock path that it
shares with the launching register. Sign-off's timer takes the late arrival for setup
and the early one for hold, without credit. The gap is the register's spread of
early and late arrival (42.8 ps at SS, 22.1 at FF) less the shared path's, so the
tile's outputs read 13 to 35 ps worse in the router, and the worst of them by 30.4
ps at SS. Every output path is repaired against that tighter limit.

The router's session also reads the constraints before the extraction, so its
register is chosen on the tree without wires (mean 165.8 ps at SS against 219.9 ps
extracted). On this layout the register it picks lies 0.08 ps from the extracted
mean, and costs nothing. It is not the register that sign-off picks, and with one
mode a corner and no wires the session picked ``compare[5].u_stage.row[10].match``,
which read the output setup 9.8 ps worse again.

Fix
---

The new level's ECO stage sets ``ECO_SIGNOFF_BUDGETS`` and ``ECO_STOP_ON_SLACK`` to
1 in its configuration. Under the first, ``flow/scripts/eco.tcl`` extracts the
routed layout before it reads the constraints, times each corner in a mode of its
own, and ``flow/scripts/signoff_budgets.tcl`` gives the output budgets of each mode
as plain delays against the clock edge: the budget less the reference register's
late arrival at that corner for setup, and less its early arrival for hold. The
reports ``eco_budgets_slow.rpt`` and ``eco_budgets_fast.rpt`` list each port's
values, and the stage fails where a budget line can't be read or an output keeps
its reference register. The constraints are unchanged, so sign-off reads the same
budgets, and the stage writes them as read, with the reference register, for the
later stages. Under the second, ``flow/scripts/eco_figures.tcl`` exits 1 where a
one-corner figure shows negative setup or hold slack, and the stage's make rule
then removes its database.

Result
------

.. list-table:: Worst slack at the tile's ports on release 1.1's ECO layout (ps)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - router before
     - router after
     - sign-off
     - after less sign-off
   * - outputs, setup, SS
     - 30.12
     - 61.23
     - 60.50
     - +0.73
   * - outputs, setup, FF
     - 142.57
     - 157.97
     - 155.88
     - +2.09
   * - outputs, hold, SS
     - 82.21
     - 115.13
     - 117.20
     - -2.07
   * - outputs, hold, FF
     - 37.44
     - 54.29
     - 53.78
     - +0.51
   * - inputs, setup, SS
     - 164.79
     - 165.70
     - 165.03
     - +0.67
   * - inputs, setup, FF
     - 291.58
     - 290.90
     - 291.59
     - -0.69
   * - inputs, hold, SS
     - 59.02
     - 59.77
     - 59.09
     - +0.68
   * - inputs, hold, FF
     - 20.38
     - 20.69
     - 21.43
     - -0.74

Inputs are the data inputs, outputs the data outputs. The remaining differences
come from the clock input's driver, which the router reads 2 to 3 ps faster, and
from the reference register, which differs by a few tenths of a picosecond. One-corner
OpenSTA sessions of the same DEF and SPEF gave sign-off's figures to the hundredth.

The ECO stage with ``ECO_SIGNOFF_BUDGETS=1`` was run on 1.1's routed database in a
scratch folder. Its session read setup at 50.3 ps before repair (1.1's stage: 30.2),
where the worst path is no longer an output, added 260 hold buffers (249) and
ended at 50.0 ps setup and 14.9 ps hold. Its one-corner figures, under
``ECO_STOP_ON_SLACK=1``, were 60.54 ps setup in ``func`` at SS and 14.91 ps hold at FF,
and the stage passed.

``tests/eco_stop/run.sh`` runs the stage's figures on 1.1's ECO layout: they pass
with the committed constraints, fail with exit 1 on a copy whose output budget is
700 ps, and pass on that copy without ``ECO_STOP_ON_SLACK``.

On the new level
----------------

The level ``lpm_tile_lp`` was laid out from commit 81be7ad with both variables set.
Its sign-off run of the final layout passed, at 65.66 ps setup and 15.23 ps hold
slack in ``func``. The figures below come from two kinds of session on its ECO
result and from sign-off's timing reports. The router's session was set up as the
stage sets it up, with sign-off's budgets, on ``5_3_eco.odb`` and the stage's own
extraction ``eco_final.spef``. Because it read the constraints on the repaired
layout, its reference register at FF (``store[7].value_word[25]``) is not the stage's
(``store[7].value_word[16]``), 0.01 ps apart. The one-corner OpenSTA sessions read
``5_3_eco.def`` and the same SPEF in ``func``, as the stage's figures do.

.. list-table:: Worst slack at the ports of lpm_tile_lp after the ECO stage (ps)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - router
     - one-corner
     - sign-off
     - router less one-corner
   * - outputs, setup, SS
     - 67.58
     - 65.66
     - 65.66
     - +1.92
   * - outputs, setup, FF
     - 154.74
     - 153.12
     - 153.1
     - +1.62
   * - outputs, hold, SS
     - 119.14
     - 119.95
     - -
     - -0.81
   * - outputs, hold, FF
     - 58.61
     - 59.78
     - -
     - -1.17
   * - inputs, setup, SS
     - 140.46
     - 141.01
     - -
     - -0.55
   * - inputs, setup, FF
     - 283.37
     - 283.56
     - -
     - -0.19
   * - inputs, hold, SS
     - 61.83
     - 62.32
     - -
     - -0.49
   * - inputs, hold, FF
     - 26.48
     - 26.65
     - -
     - -0.17
   * - every endpoint, setup, SS
     - 27.27
     - 65.66
     - 65.66
     - -38.39
   * - every endpoint, hold, FF
     - 15.23
     - 15.23
     - 15.23
     - +0.00

Sign-off's timing reports list its five worst paths for each check and corner, to a
tenth of a picosecond, and its run's figures give the worst slack of each check to
the hundredth. Where no port path is among them, its column is blank. Where both
show a figure, the one-corner sessions give sign-off's. The router reads the
outputs 1.6 to 1.9 ps better at setup and 0.8 to 1.2 ps worse at hold, and the
inputs up to 0.6 ps worse. On ``rbk_data[10]`` at SS the router takes 1.44 ps
less through the output buffer into the 35 fF load, and its reference register
(``store[29].value_word[16]``, 284.81 ps late arrival) lies 0.45 ps later than the
one-corner session's (``store[51].value_word[2]``, 284.36 ps).

The router's session shows a worst setup slack of 27.3 ps in ``eco_summary.rpt``
against sign-off's 65.66 ps because the flow leaves ``scan_en`` free, so that shift
paths get repair too, while sign-off holds it at 0 in ``func``. The 27.3 ps path
runs from ``scan_en`` to the clock gate ``u_key_pipe.shift[0].u_gate.u_icg`` (SE pin,
clock gating setup at SS). The worst output in the router's session is
``rbk_data[10]``, the endpoint of sign-off's worst setup path.

The stage read setup at 27.3 ps and hold at 6.9 ps before repair, the latter on the
scan input of ``store[10].mask_word[22]``. Hold lay under the level's margin of 10 ps,
so the repair inserted 245 hold buffers and ended at 15.2 ps with setup unchanged,
no limit miss and no router marker (``eco_summary.rpt``). Its one-corner figures
were all positive, so the stage passed (``eco_figures.rpt``, shift mode omitted):

.. code-block:: text

   setup_slack_func_SS_ps 65.66
   hold_slack_func_SS_ps 35.94
   setup_slack_func_FF_ps 153.12
   hold_slack_func_FF_ps 15.23

After the clock tree, the level's hook gives the output budgets as sign-off reads
them, with the setup budget at SS and the hold budget at FF in the flow's one
two-corner mode. Its log shows the repair's figures only, so a router session of
``4_cts.odb`` was set up as the hook sets it up, with the wires estimated from the
placement. It read the worst output setup slack at SS as 49.64 ps on ``rbk_data[18]``,
and an OpenSTA session of ``4_cts.def`` with the same estimate read 48.20 ps on
``rbk_data[10]`` in ``func`` at SS. Sign-off's 65.66 ps is later by the routing and
the ECO stage and does not compare with these. That session chose its reference
register on the repaired tree (``store[27].mask_word[0]``), whose late arrival at SS lies
0.64 ps earlier than that of the hook's (``store[60].mask_word[19]``), so it reads the
outputs 0.64 ps tighter than the hook did.

Releases 1.0.1, 1.1 and 1.2
---------------------------

Their configurations set neither variable, so their ECO stage reads the constraints
before the extraction in one two-corner mode, repairs against the router's reading
of the output budgets and does not stop on the one-corner figures, exactly as
released. The changed stage, run without the variables on 1.1's routed database in a
scratch folder, wrote the same DEF, constraints and summary as S05's ECO stage. The
levels themselves were not rebuilt.

The ECO stage takes a level's margins and barred cells from the level's own
configuration file alone, not from a file that it includes. Release 1.2's tile
(``lpm_tile_1250``) sets neither margin in its own file, so its stage in S05 read no
margin and repaired nothing. Its summary shows the router's setup at -2.2 ps and hold
at 3.2 ps both before and after, and the level's sign-off passed at +25.8 ps setup
and +6.1 ps hold (G02, S05). This stays as released.

Not checked
-----------

The released levels' clock tree stage still reads the output budgets as the router
does, and their figures after the tree were not measured. The new level's figures
after the tree were measured in a session of their own and not in the hook.
The output budgets in the repair session are numbers measured before the repair,
so a repair that moves the reference register's clock arrival is seen only by the
one-corner figures at the end of the stage. Sign-off of the stage's output in the
scratch folder was not run, and no released level was rebuilt. On the new level,
port figures that sign-off's reports don't list were taken from the one-corner
sessions, and the router's session was not run with ``scan_en`` held.
