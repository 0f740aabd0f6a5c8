Runs
====

One row a run. WNS and TNS are setup figures at SS in ``func``, hold is the worst hold
slack at the fast corner, both in ps. Overflow counts global-route edges, DRC the
router's markers after detailed routing (sign-off DRC where the stage is a whole
sign-off run). Area is the standard-cell area in um2. A dash means the stage had not
produced that figure. Runs with a record of their own are linked below the table.

.. list-table::
   :header-rows: 1
   :widths: 7 9 18 8 8 8 8 7 9 18

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Note
   * - T01
     - tile
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 2,549.6
     - 14,655 cells, isolation removed
   * - T02
     - tile
     - synthesis
     - +3 (estimate)
     - 0
     - -
     - -
     - -
     - 2,734.7
     - 15,266 cells, isolation held, ENTRIES stays 64
   * - T03
     - tile
     - placement
     - -141.2
     - -211.9
     - -
     - -
     - -
     - -
     - scan chains end 75 um from their pins
   * - T04
     - tile
     - placement
     - +20.4
     - 0
     - +19.3
     - -
     - -
     - 3,175
     - 16,167 cells, 47.9% placed
   * - T05
     - tile
     - clock tree
     - +18.7
     - 0
     - +12.5
     - -
     - -
     - -
     - one corner, skew 12.4 ps
   * - T06
     - tile
     - synthesis, bench
     - -
     - -
     - -
     - -
     - -
     - 2,602
     - match gates per eight entries
   * - T07
     - tile
     - whole sign-off
     - +71.4
     - 0
     - +9.9
     - 0
     - 0
     - -
     - RTL before T06, superseded
   * - T08
     - tile
     - whole sign-off
     - +61.4
     - 0
     - +11.5
     - 0
     - 0
     - -
     - 49.1% utilization
   * - T09
     - tile
     - whole sign-off
     - +54.2
     - 0
     - +10.1
     - 0
     - 0
     - 3,249.7
     - 51.7%, FAIL on mutants only
   * - T10
     - tile
     - whole sign-off
     - +54.2
     - 0
     - +10.1
     - 0
     - 0
     - 3,249.7
     - SIGNOFF PASS, recorded
   * - M01
     - both
     - mutants, coverage
     - -
     - -
     - -
     - -
     - -
     - -
     - tile 28/30, top 27/30
   * - P01
     - top
     - placement
     - +18.2
     - 0
     - -
     - 14 (trial)
     - -
     - 1,190
     - flow mode -141.5 on scan_en
   * - P02
     - top
     - placement
     - 0 (flow mode)
     - 0
     - -
     - -
     - -
     - -
     - scan_en window as in shift
   * - P03
     - top
     - global route
     - -
     - -
     - -
     - 14 to 0
     - -
     - -
     - SRAMs and register port moved
   * - P04
     - top
     - detailed route
     - -
     - -
     - -
     - 0
     - 656 to 0
     - -
     - M5 obstruction at register files
   * - P05
     - top
     - clock tree
     - +104
     - 0
     - -
     - 0
     - -
     - -
     - skew 94.7 to 43.1 ps
   * - P06
     - top
     - whole sign-off
     - +110.2
     - 0
     - +5.4
     - 0
     - 0
     - 1,483.4
     - FAIL on mutants, levels open
   * - P07
     - top
     - whole sign-off
     - +110.2
     - 0
     - +5.4
     - 0
     - 0
     - 1,483.4
     - mutants could not start a run
   * - P08
     - top
     - whole sign-off
     - +110.2
     - 0
     - +5.4
     - 0
     - 0
     - 1,483.4
     - SIGNOFF PASS, recorded
   * - F01
     - slice
     - flat timing
     - +58.8
     - 0
     - +10.2
     - -
     - -
     - -
     - offset 7.6 ps, skew 48.3 ps
   * - F02
     - slice
     - flat IR
     - -
     - -
     - -
     - -
     - -
     - -
     - VDD 0.455%, VSS 0.484%
   * - F03
     - tile
     - IR, eight alignments
     - -
     - -
     - -
     - -
     - -
     - -
     - VDD 0.51%, VSS 0.54%
   * - F04
     - both
     - scan shift
     - -
     - -
     - -
     - -
     - -
     - -
     - 18 chains flushed
   * - F05
     - tile
     - power per run
     - -
     - -
     - -
     - -
     - -
     - -
     - virus 6.56 mW, next 1.34 mW
   * - F06
     - both
     - floorplan, ECO
     - +18.4 / +104.2
     - 0
     - +10.3 / +5.9
     - -
     - 0
     - -
     - merged ECO and scan-swap scripts, DEF identical to the previous build
   * - E01
     - both
     - equivalence, final netlists
     - -
     - -
     - -
     - -
     - -
     - -
     - every point proven, top 1,318, tile 835
   * - F09
     - slice, tile
     - IR at 1.2 x, both banks
     - -
     - -
     - -
     - -
     - -
     - -
     - VDD 0.576%, VSS 0.591% (tile 0.615%, 0.650%)
   * - H01
     - both
     - hand-off views
     - +110.2
     - 0
     - +5.4
     - -
     - -
     - -
     - views within 0.13 ps of sign-off
   * - T11
     - tile
     - routed, views, sign-off slack
     - +59.7
     - 0
     - +14.9
     - 0
     - 0
     - 3,207.8
     - chains by clock leaf, 262 rows, 51.4%
   * - P09
     - top
     - routed, views, sign-off slack
     - +114.6
     - 0
     - +9.2
     - 4 (free tracks)
     - 0
     - 1,433.3
     - chains by clock leaf, 1,067 hold buffers
   * - H02
     - top
     - hand-off abstract
     - -
     - -
     - -
     - -
     - -
     - -
     - M6 bands and M7 over the tiles opened, 264 to 386 band and 738 to 915 M7 tracks open a tile
   * - M02
     - both
     - mutants, coverage
     - -
     - -
     - -
     - -
     - -
     - -
     - tile 30/30, top 28/30
   * - F07
     - slice
     - power account
     - -
     - -
     - -
     - -
     - -
     - -
     - 67.530 mW; flat IR load was 64.816
   * - F08
     - both
     - power per run, busiest window
     - -
     - -
     - -
     - -
     - -
     - -
     - virus margin tile 2.73, top 1.14; slice not measured
   * - F10
     - slice
     - power per run, busiest window, eight tile builds
     - -
     - -
     - -
     - -
     - -
     - -
     - tile 2.73, top 1.10; slice not judged (SRAM unit fault in the first run)
   * - S01
     - both
     - make signoff from a clean checkout
     - +59.7 / +77.4
     - 0
     - +14.9 / +9.2
     - 0 / 2
     - 0
     - 3,207.8 / 1,456.3
     - SIGNOFF PASS at both levels, commit 1674cc6
   * - H03
     - both
     - hand-off constraints, integrator's check on the S01 build
     - +59.7 / +77.4
     - 0
     - +14.9 / +9.2
     - -
     - -
     - -
     - 16 of 16 figures equal sign-off's; was 1.14 ps off at FF
   * - F11
     - both
     - ECO stage on sign-off's extraction, rebuild
     - +60.5 / +71.0
     - 0
     - +14.9 / +9.1
     - -
     - -
     - -
     - ECO's one-corner figures equal sign-off timing of the same layouts
   * - S02
     - both
     - make signoff from a clean checkout
     - +60.5 / +71.0
     - 0
     - +14.9 / +9.1
     - 0 / 3
     - 0
     - 3,209.9 / 1,431.2
     - SIGNOFF PASS at both levels and every check, exit 0, commit 50f5b89
   * - S03
     - both, ECO
     - make signoff from a clean checkout, release 1.1's ECO
     - +60.5 / +71.0 / +57.2
     - 0
     - +14.9 / +9.1 / +9.1
     - 0 / 3 / -
     - 0
     - 3,209.9 / 1,431.2 / 1,447.7
     - 1.0.1 rebuilt equal to S02; SIGNOFF PASS for the tile, the 1.0.1 top and
       ``castlebar_lpm_eco1``; commit ac1f226 (``S03_closing_run.rst``)
   * - S04
     - both, ECO
     - make signoff SIGNOFF_FLAGS=--release from a clean checkout
     - -
     - -
     - -
     - -
     - -
     - -
     - release bars PASS for lpm_tile (28), castlebar_lpm (30) and castlebar_lpm_eco1
       (31), every project check passed, exit 0, commit 60d9153
   * - G01
     - 1.1's tile / top at 800 ps
     - sign-off timing of release 1.1's routed levels
     - -28.5 / -31.8
     - -626 / -317
     - +14.9 / +9.1
     - -
     - -
     - -
     - failing paths grouped by class, all cell delay, commit ef08a21
   * - G02
     - grade tile / top
     - signoff (tile whole, top timing), flat timing
     - +25.8 / +98.0
     - 0
     - +6.1 / +5.4
     - 0 / 8
     - 0 / 0
     - 3,183.7 / -
     - synthesized at 800 ps, top pins from the table; flat +62.1 / +3.9 ps;
       commit 704c21f
   * - S05
     - both, ECO, grade
     - make signoff SIGNOFF_FLAGS=--release from a clean checkout
     - +25.8 / +98.0
     - 0
     - +6.1 / +5.4
     - -
     - 0
     - -
     - release bars PASS for all five configurations; grade figures as in G02;
       commit 873feb4
   * - L01
     - 1.1's tile / top
     - power by group, virus window, sign-off's tables
     - -
     - -
     - -
     - -
     - -
     - -
     - tile 6.640 mW, clock 35%, compare and isolation 45%; top cells 4.387 mW;
       estimate -1.2%, clock wire missing
   * - L02
     - 1.1's tile / lpm_tile_lp
     - router's port budgets against sign-off, ECO layouts
     - +60.5 / +65.7
     - 0
     - +14.9 / +15.2
     - -
     - -
     - -
     - outputs within 2.1 ps of sign-off, was 30.4 ps worse; lpm_tile_lp's within 1.9 ps;
       ECO stops on a miss
   * - L03
     - tile
     - global route, router's power pricing at price 1
     - +22.1
     - 0
     - +12.0
     - 0
     - -
     - 3,232.2
     - virus estimate 6.914 mW against 6.514 without the pricing; left off
   * - L04
     - tile
     - global route, correlation, clock leaves at 60 ps, downsizing
     - +25.9
     - 0
     - +11.5
     - 0
     - -
     - -
     - virus estimate 6.521 mW against 6.541 for 1.1; first attempt, not routed
   * - L05
     - tile
     - store's clock gate, delay cells for hold, XOR2x1; routed and signed off
     - +65.7
     - 0
     - +15.2
     - 0
     - 0
     - 3,232.0
     - estimate 5.501 mW at global route; sign-off 5.578 mW (goal 6.00); commit 81be7ad
   * - L06
     - both
     - scan shift simulation on the routed netlists
     - -
     - -
     - -
     - -
     - -
     - -
     - top's bench read empty pattern arrays (18 chains); fixed, 18 of 18 pass on lp, 1.1 and 1250
   * - S06
     - all seven configurations
     - make signoff SIGNOFF_FLAGS=--release from a clean checkout; did not finish
     - +65.7 / +113.0
     - 0
     - +15.2 / +9.5
     - -
     - 0
     - -
     - release bars PASS for all seven; the disk filled during the power windows,
       which were run again on its build; commit 04b1c6e
   * - S07
     - all seven configurations
     - make signoff SIGNOFF_FLAGS=--release from a clean checkout; exit 0 in 9,104 s
     - +65.7 / +113.0
     - 0
     - +15.2 / +9.5
     - -
     - 0
     - -
     - release bars PASS for all seven, all 24 statuses 0, figures and pictures equal
       to S06's; commit acf08d9
   * - F12
     - top
     - flat IR of 1.1 and 1.3 read again (S07's build)
     - -
     - -
     - -
     - -
     - -
     - -
     - 1.3's VSS rise: ``u_cnt_ram0``'s clock buffer 1.13 um past its rail's last via
       stack (0.28 um in 1.1); not fixed
   * - M03
     - both
     - bench, mutants and coverage at 48 entries
     - -
     - -
     - -
     - -
     - -
     - -
     - vectors for 48 entries from the generator, bench patch; tile 26/30 by the top
       bench alone, top 28/30, 20/20 control
   * - D01
     - tile, 48 entries
     - whole sign-off
     - +28.2
     - 0
     - +12.4
     - 0
     - 0
     - 2,447
     - 79.65 x 63.72 um, 12,715 cells, 51.79%, no barred cell; SIGNOFF PASS, recorded
   * - D02
     - top, 350 x 200 um
     - detailed route
     - +105.8
     - 0
     - +10.2
     - 0
     - -
     - -
     - channel widened for a bank between pin fields; pin table written; tiles up to
       +37.3 ps after the top at SS
   * - D03
     - top, 350 x 200 um
     - detailed route
     - +91.9
     - 0
     - +10.2
     - 0
     - -
     - -
     - pins from the table, SLVT tile leaves (offset up to +28.5 ps); tile-alone IR
       stopped on grid straps over the lower tiles
   * - D04
     - top, 350 x 200 um
     - whole sign-off
     - +116.2
     - 0
     - +9.4
     - 0
     - 0
     - 1,477
     - no bank-grid halo above and below, one leaf a SRAM; offset -7.7 to +2.2 ps at SS;
       tile-alone IR 0.554% / 0.504%
   * - S08
     - all nine configurations
     - make signoff SIGNOFF_FLAGS=--release from a clean checkout
     - +28.2 / +116.2
     - 0
     - +12.4 / +9.4
     - -
     - 0
     - -
     - release bars PASS for all nine, 1.4's figures for tile / top; four power-windows
       checks stopped, so not exit 0; commit 6073b10
   * - S09
     - all nine configurations
     - make signoff SIGNOFF_FLAGS=--release; stopped during the top sign-off runs
     - -
     - -
     - -
     - -
     - -
     - -
     - out of memory with five compilers beside five top sign-off runs; the kernel
       stopped castlebar_lpm_lp's run; four tiles PASS, 1.3's on its patched RTL;
       commit f45f1e4
   * - S10
     - all nine configurations
     - make signoff SIGNOFF_FLAGS=--release from a clean checkout
     - +28.2 / +116.2
     - 0
     - +12.4 / +9.4
     - -
     - 0
     - -
     - exit 0 in 12,729 s; release bars PASS for all nine, S08's DEFs; 1.4's power
       windows 2.71 / 1.02 / 1.96; compiler slots widened by hand once; commit 2f418b0

Records: ``T02_isolation.rst`` (T01, T02), ``T04_scan_chain_ends.rst`` (T03, T04),
``T06_match_gate_groups.rst``, ``T09_tile_routed.rst`` (T07 to T09),
``T10_tile_signoff.rst`` (T10, M01),
``P03_top_route.rst`` (P02 to P04), ``P05_top_clock.rst``, ``P06_top_signoff.rst``,
``P07_top_signoff.rst`` (P07, P08),
``F01_slice_analyses.rst`` (F01 to F05), ``F06_flow_merge.rst``, ``E01_final_equivalence.rst``, ``F09_ir_banks.rst``, ``H01_handoff_views.rst``, ``T11_scan_restitch.rst`` (T11, P09), ``H02_open_abstract.rst``, ``M02_bench_tests.rst``, ``F07_power_accounts.rst``, ``F08_power_windows.rst``, ``F10_slice_windows.rst``, ``S01_closing_run.rst``, ``H03_handoff_constraints.rst``,
``F11_eco_extraction.rst``, ``S02_closing_run.rst``, ``S03_closing_run.rst``, ``S04_closing_run.rst``,
``G01_grade_diagnosis.rst``, ``G02_grade_first_build.rst``, ``S05_closing_run.rst``,
``L01_power_account.rst``, ``L02_router_correlation.rst``, ``L03_power_test_trial.rst``,
``L04_layout_levers.rst``, ``L05_store_gate.rst``, ``L06_scan_shift_gates.rst``,
``S06_closing_run.rst``, ``S07_closing_run.rst``, ``F12_vss_drop.rst``, ``M03_bench_48.rst``,
``D01_derivative_layout.rst`` (D01 to D04), ``S08_closing_run.rst``,
``S09_closing_run.rst``, ``S10_closing_run.rst``.

The releases, with the commits of their layouts and documents, their closing runs,
verdicts and open items, and the figures of each release's closing run, are in
``releases.rst``.
