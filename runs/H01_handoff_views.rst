H01: hand-off views of both levels and the integrator's timing check
====================================================================

Inputs: the main build's routed top of run P06 with its sign-off report of run P08,
and the routed tile of run T09 with its sign-off report of run T10. ``make handoff
HANDOFF_RUN=H01`` and ``make handoff-check`` ran at commit 1c9fb63, and again at
commit e4f70c8 with the verdicts in the manifest, in a build folder
whose layouts, views and reports point at those files. ``HANDOFF_TOP_REPORT`` was the
report of run P08. The report of run P06 in the top's ``signoff_full`` folder was read
on the earlier GDS, so the collection fails against it.

``make handoff`` collected 24 files, twelve a level, and wrote the manifest. Every
file that a sign-off report lists matched its recorded checksum::

   lpm_tile/lpm_tile.gds                          25332270  6ac001ac8a615e1f  as signed off (castlebar_lpm)
   lpm_tile/lpm_tile_slow.lib                       333997  3a8ac6fc192df2b4  as signed off (castlebar_lpm)
   castlebar_lpm/castlebar_lpm.gds                51015382  77b4df663b57955b  as signed off (castlebar_lpm)
   castlebar_lpm/castlebar_lpm_func.sdc                225  da2559481a8ee1b3  as signed off (castlebar_lpm)
   PASS 24 views in build/handoff, run H01, commit 1c9fb6320593

Both reports give SIGNOFF PASS, which the manifest now records beside each match.

The GDS in the top's views folder was not taken. It was copied from an earlier final
database than the one that sign-off read, and the two files differ in 1,386 bytes,
which were not examined further. The hand-off therefore takes the GDS that sign-off
read, at both levels. The top's views folder had no LEF or Liberty,
so ``make handoff`` now writes them (``slice-views``), one session a corner.

First check: views' parasitics
------------------------------

With the top's SPEF from its views folder, the integrator's session missed sign-off
by up to 9.6 ps (slacks in ns, the difference in ps)::

   setup_slack_func_SS_ns           0.1047     0.1102    -5.46  over tolerance
   hold_slack_func_SS_ns            0.0192     0.0209    -1.73  over tolerance
   setup_slack_shift_SS_ns          7.5770     7.5867    -9.64  over tolerance
   FAIL 4 of 8 figures differ by more than 1 ps or are missing

The same session with sign-off's own parasitics of run P08 gave 110.191 and 20.928 ps,
equal to the report, so the netlist, the constraints and the tile's Liberty were not
the cause. The views' SPEF comes from the router's extraction. The hand-off SPEF is
now extracted from the final DEF in OpenROAD, with each via's resistance from the
platform's RC settings. It equals sign-off's extraction line for line after the
header, at both levels.

Second check: clock gates in shift
----------------------------------

With the new SPEF, mode ``func`` agreed within 0.13 ps, but ``shift`` did not::

   hold_slack_shift_SS_ns           0.0434     0.0209   +22.48  over tolerance
   setup_slack_shift_FF_ns          7.7802     7.7763    +3.97  over tolerance
   hold_slack_shift_FF_ns           0.0132     0.0054    +7.75  over tolerance

The kit's ``ICGx*`` views pass the clock only under the condition
``(ENA) + (!ENA * SE)``. With ``scan_en`` held at 1 the timer then leaves the gated
flops untimed, and sign-off times them. The check now reads run-time copies of the
sequential libraries without that condition, and the integration notes tell the
integrator to do the same.

Result
------

.. list-table:: Worst slacks against sign-off run P08 (ps)
   :header-rows: 1

   * - Figure
     - views' SPEF
     - hand-off SPEF, kit libraries
     - hand-off SPEF, final
     - sign-off
   * - setup ``func`` SS
     - 104.73
     - 110.19
     - 110.19
     - 110.19
   * - hold ``func`` SS
     - 19.20
     - 20.93
     - 20.93
     - 20.93
   * - setup ``func`` FF
     - 295.83
     - 294.72
     - 294.72
     - 294.85
   * - hold ``func`` FF
     - 5.82
     - 5.43
     - 5.43
     - 5.43
   * - setup ``shift`` SS
     - 7,577.02
     - 7,586.26
     - 7,586.66
     - 7,586.66
   * - hold ``shift`` SS
     - 19.20
     - 43.41
     - 20.93
     - 20.93
   * - setup ``shift`` FF
     - 7,775.71
     - 7,780.24
     - 7,776.40
     - 7,776.27
   * - hold ``shift`` FF
     - 5.82
     - 13.18
     - 5.43
     - 5.43

The final check passes at both commits, with every figure within 0.13 ps. At commit
e4f70c8 it printed, in ps::

   setup_slack_func_SS_ns           110.19     110.19    +0.00
   setup_slack_func_FF_ns           294.72     294.85    -0.13
   hold_slack_func_FF_ns              5.43       5.43    +0.00
   setup_slack_shift_FF_ns         7776.40    7776.27    +0.13
   PASS 8 figures within 1 ps of sign-off

The column of the views' SPEF was taken with the condition-free libraries. The check
was seen to fail on that SPEF, and the collection on a missing view (``FAIL missing
view``).

Not checked: the top's Liberty views against the top's own timing, and any use of the
views in a chip flow other than OpenSTA. The tile's Liberty views were written by the
layout flow from the router's extraction, and a later run of the tile's views should
use the hand-off extraction. The top's abstract closes every layer over the die, so
the M6 bands and the free M7 tracks over the tiles are not offered to the chip.
