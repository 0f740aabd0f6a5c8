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

Releases 1.0.1, 1.1 and 1.2
---------------------------

Their configurations set neither variable, so their ECO stage reads the constraints
before the extraction in one two-corner mode, repairs against the router's reading
of the output budgets and does not stop on the one-corner figures, exactly as
released. The changed stage, run without the variables on 1.1's routed database in a
scratch folder, wrote the same DEF, constraints and summary as S05's ECO stage. The
levels themselves were not rebuilt.

Not checked
-----------

The clock tree stage's repair, in the hook after the tree, still reads the output
budgets as the router does, and its figures after the tree were not measured. A
hook for the new level needs the same modes there, inside the flow's own session.
The output budgets in the repair session are numbers measured before the repair,
so a repair that moves the reference register's clock arrival is seen only by the
one-corner figures at the end of the stage. Sign-off of the stage's output in the
scratch folder was not run, and no level was rebuilt.
