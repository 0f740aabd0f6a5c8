F11: the ECO stage timed on sign-off's parasitics
=================================================

Inputs: the databases of run S01 (commit 1674cc6) for the figures before, and a
rebuild of both levels in a build folder of its own at commit 638b2f2 for the
figures after (``make tile-final tile-views top-final top-views``), with the
sign-off command's timing check of that rebuild (``signoff run --only timing``,
each level with its own ``--out``).

Cause
-----

The ECO stage (``flow/scripts/eco.tcl``) extracted the routed database with the
router's own extraction and judged its repairs on that. The views, the flat timing,
the hand-off and sign-off use OpenROAD's extraction of the routed DEF with each via's
resistance from the platform's RC settings. Setting the cut layers' resistance in the
router's session left its SPEF unchanged, because that extraction takes the vias'
resistance from elsewhere and builds other networks. On S01's layouts its SPEF read
the tile's worst setup 0.95 ps better and the top's 6.01 ps worse than sign-off's.

The stage also reported only the figures of its repair session, which loads both
corners in the router and reads the layout flow's constraints. There the mean-arrival
helper chooses other reference registers for the port budgets: at the tile it takes
``compare[2].u_stage.row[3].match``, whose clock arrives 42 ps before sign-off's
reference ``u_entries.store[34].value_word[16]`` at SS, so every output budget reads
42 ps tighter and every input budget 42 ps looser. It chooses that register with one corner loaded too.

Fix
---

The stage writes the routed DEF and extracts it with ``flow/scripts/extract.tcl``
before it judges and again after a repair, so its parasitics are sign-off's. After
the repair session, ``flow/scripts/eco_figures.tcl`` times the result as sign-off
does, one corner and one mode a session in OpenSTA with the committed constraints of
the mode, and ``reports/eco_figures.rpt`` gives both sets of figures. The repair
session and its margins are unchanged.

Result
------

.. list-table:: Worst slack at the end of the ECO stage and sign-off's of the same database (ps)
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Figure
     - repair session
     - one corner a session
     - sign-off
     - difference
   * - before, tile, setup at SS
     - 28.1
     - 60.64
     - 59.69
     - +0.95
   * - before, tile, hold at FF
     - 15.1
     - 15.09
     - 14.91
     - +0.18
   * - before, top, setup at SS
     - 70.6
     - 71.35
     - 77.36
     - -6.01
   * - before, top, hold at FF
     - 9.2
     - 9.18
     - 9.25
     - -0.07
   * - after, tile, setup at SS
     - 30.1
     - 60.50
     - 60.50
     - 0.00
   * - after, tile, hold at FF
     - 14.9
     - 14.91
     - 14.91
     - 0.00
   * - after, top, setup at SS
     - 70.6
     - 70.95
     - 70.95
     - 0.00
   * - after, top, hold at FF
     - 10.1
     - 9.05
     - 9.05
     - 0.00

Before the change, the one-corner figures were timed on the router's SPEF of S01's
ECO stage. The repair session's figures differ from sign-off's after the change as
well: the tile's setup by 30 ps through the reference register above, and the top's
hold by 1.05 ps, where both corners share one session. The stage repairs what its
session reads under the margins of 10 ps setup and 5 to 10 ps hold, so the tile's
output paths are repaired against a tighter limit than sign-off's, and its input
paths against a looser one.

The tile's hold repair now starts from 1.4 ps, against 2.1 ps on the router's
extraction, and adds other buffers, so the tile's layout and views differ from S01's
and the top was rebuilt on them. Both levels were signed off again in run S02.

Not checked
-----------

Because the tile's input budgets read 42 ps looser in the repair session, a repair
could leave an input path that sign-off fails. The one-corner figures would show it,
but the stage does not stop on them. The worst input path's slack in either build was
not read out.
