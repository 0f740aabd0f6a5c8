============================
Castlebar-LPM design review
============================

The plan was reviewed in independent passes that had no part in writing it and were
given only the requirements and the plan. Each pass worked concrete cases through
the plan step by step and recomputed its budgets. Three passes, on ordinary operation,
on limits, errors and mode changes, and on budgets, found R1 to R9. A second pass
over the revised plan found S1 to S5. F1 to F4 were found while the specification
was written. Each finding below is fixed in the design or settled in the
specification, and the last column names the bench run or check that covers it.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The key shift register loaded on the input valid while the match bits moved in
       every cycle. With key P = 0x0A000000, one idle cycle and key Q = 0, Q is
       compared partly with P's nibbles and falsely hits 10.0.0.0/8.
     - high
     - A valid bit travels with the key, and key stage s loads only when valid[s-1]
       is set.
     - ``test=lookups``
   * - R2
     - Forwarding held one update. Hits A, B, A with A at 100 leave A at 101, and in
       A, B, C, A the read of A falls on the edge that writes it, with no rule for
       that case.
     - high
     - Each bank keeps its last three counts (ages 1 to 3) and the youngest match
       wins. The SRAM model returns the old word on a read at the write edge and has
       an active-high write mask.
     - ``test=counters``
   * - R3
     - Register accesses shared the lookup's index and increment path. With all
       lookups hitting index 0, a read of counter 300 in bank 1 either displaced a
       lookup or waited forever.
     - high
     - Each bank has an address mux after K13 and its own capture and forwarding,
       and register accesses have a return register. An access waits only for the
       bank it uses.
     - ``test=idle_bank``
   * - R4
     - The toggle handshake broke under a reset of one domain. A core reset during a
       pending write raised ``rp_ack`` for a write never done, and a register-port
       reset made the core repeat the last write (counter 5 set to 0 after 1,000
       hits).
     - high
     - The handshake state of both domains is reset by either reset, synchronized
       into each domain, and no request is taken and no acknowledge raised while the
       other domain is in reset.
     - ``test=core_reset``, ``test=reg_reset``, ``test=both_resets``
   * - R5
     - The virus run loaded each entry through the register port, 1,536 accesses of
       about 34 core cycles, which is 51,840 cycles and over the 50,000-cycle limit.
     - medium
     - One register address writes an entry field in all eight tiles, so set-up
       takes 3 x 64 accesses, about 6,500 cycles.
     - ``test=virus``, which fails at 50,000 cycles
   * - R6
     - Match flops had no reset and were enabled by m[s-1] OR m[s]. After reset a
       key that misses at stage 1 leaves m[2..8] unknown, so ``res_hit`` and
       ``res_index`` are unknown while ``res_valid`` is 1.
     - medium
     - m[1..8] clear synchronously on reset, with the enable widened by reset.
     - four-state run (``test=lookups`` with ``+xcheck``)
   * - R7
     - The tile fed only at its M6 under the bump squares read about 4.2% at its
       worst alignment with stock straps, and was charged the lateral spread that
       the top's grid carries.
     - high
     - The tile-alone analysis includes the top's M7 to M9 straps and the bumps of
       each of its eight placements, at 2.5%. Sign-off shares are 1.5% for the top
       and 1.0% for the tile.
     - per-tile alignment IR analysis, sign-off IR at both levels, flat IR analysis
   * - R8
     - Tile budgets of 0.40 ns each way do not close. ``hit_index`` from ``u_tile3``
       to K13 needs 0.43 to 0.50 ns on the top side, and 0.40 + 0.40 + 0.027 ns
       leaves 62 ps for the clock offset between the levels.
     - medium
     - Tile inputs get 0.45 ns and outputs 0.62 ns of external delay, and the tiles'
       clock pins are advanced so that the levels' mean arrivals differ by at most
       40 ps.
     - flat timing across the hierarchy at SS and FF in both modes
   * - R9
     - SRAM power for IR ignored the virus traffic. All lookups hit index 0, so
       ``u_cnt_ram0`` is read and written in each cycle (6 mW, about 21 W/mm2),
       while 3 mW was charged.
     - medium
     - Sign-off charges 4 mW for each 256x64 and 6 mW for each 128x64, the flat
       analysis loads each instance by its access count, and the grid over
       ``u_cnt_ram0`` is designed for that density.
     - flat IR analysis with the worst location per rail
   * - S1
     - A short core reset just after an acknowledged write left the register side's
       request toggle at 1 while the core's toggle was reset to 0. The core saw a
       new request and repeated the held write, which could make an old route valid
       again.
     - high
     - Fixed in the design. The request and the acknowledge cross as levels, and a
       hold flop on each side keeps both sides idle until the other has seen the
       reset, so no completed access is repeated.
     - ``test=core_reset`` (one-cycle pulse after an acknowledged entry write)
   * - S2
     - The reset synchronizer's output fell as soon as the reset input did, so the
       assertion reached the synchronous-reset logic through untimed paths.
     - medium
     - Fixed in the design. Two plain flops follow the two clearing flops, and all
       synchronous resets come from the last plain flop, so both edges of the reset
       are timed.
     - sign-off crossings (reset scheme) and slack at both levels, ``test=core_reset``
   * - S3
     - The set-up of about 6,500 cycles diluted the virus power of a 50,000-cycle
       run, and the SRAM power taken from access counts fell likewise. A drop read
       as 2.5% would be up to 2.87% under sustained load.
     - medium
     - Fixed in the design. The virus run prints a power window that opens after
       set-up once the pipeline is full, and all IR analyses use that window.
     - ``test=virus`` (window figures), sign-off power and IR, flat and per-tile IR
       analyses
   * - S4
     - A register write of a counter used only the forwarding compare and did not
       enter the history. A hit on that counter one cycle later incremented the old
       count, so the write was lost.
     - high
     - Fixed in the design. A register write travels the counter pipeline as an
       operation that replaces the count and enters the history, and a register read
       travels it too and returns the forwarded count.
     - ``test=counter_race``
   * - S5
     - A core reset during an access, with ``rp_req`` held at 1, left the requester
       waiting forever, because the plan neither repeated the access nor
       acknowledged one that was not done.
     - medium
     - Settled in the specification. A request still held after either reset starts
       a new access, which is done and acknowledged normally, so an access
       interrupted before its acknowledge may be done twice.
     - ``test=core_reset``, ``test=reg_reset`` (``rp_req`` held across the reset)
   * - F1
     - The tile's skew of 80 ps and the offset of 40 ps between the levels let a
       tile port register lie 40 + 80 = 120 ps from the top's mean arrival, so a
       path across the tile edge can see more than the 100 ps limit across the
       slice.
     - medium
     - Fixed in the specification. The port registers of each level are held within
       30 ps of that level's mean arrival, so a boundary path sees at most
       30 + 40 + 30 = 100 ps.
     - flat timing across the hierarchy (skew on boundary paths), sign-off clocks at
       both levels
   * - F2
     - The counter write and the result are registered at the same edge, so a
       lookup that a core reset drops at K17 can still increment its counter. A
       bench that expects the counts to equal the delivered hits fails on a correct
       design.
     - low
     - Settled in the specification. Each lookup dropped by a core reset may or may
       not have incremented its counter.
     - ``test=core_reset``, ``test=both_resets``
   * - F3
     - A register-port reset clears ``rp_ack`` while it is 1. If the requester has
       not yet dropped ``rp_req``, the held request starts the access again after the
       reset, although the slice had acknowledged it.
     - low
     - Settled in the specification. An access is complete only once the slice
       samples ``rp_req`` low with ``rp_ack`` high, and a request held after the
       reset is a new access.
     - ``test=reg_reset`` (``reg_rst_n`` asserted while ``rp_ack`` is 1 after a write
       and after a read, with ``rp_req`` held through the reset and dropped during it,
       lookups running)
   * - F4
     - Under a register-port reset lookups keep running. A ``COUNTER`` write to
       counter 7 that was done but not acknowledged is done again after the reset
       when ``rp_req`` is held, and the hits on counter 7 between the two executions
       are lost. A clear of an ECC count behaves alike.
     - low
     - Settled in the specification, which states this outcome. Software that needs
       exact counts reads the counter back after a reset.
     - ``test=reg_reset`` (``rp_req`` held across it)

The passes also checked the following and found them sound: the latency of 17
cycles against 22, the nibble ranges of the stages, the enable rule of the match
flops, the clear, write and set order of entry updates with the stage-8 check, the
bank and address arithmetic of both tables, the Hsiao (64,56) code with its 56
weight-3 columns, SRAM read timing (218 ps from clock to output), the estimates of
the named paths at SS (key fan-out and compare about 0.51 ns, counter loop about
0.50 ns, SRAM read into SEC-DED about 0.80 ns), SRAM hold at FF (3 to 5 buffers), pin
counts per edge, the reserved third of M6 against about 125 bus bits, the top's IR
share against the sheet resistance of M8 and M9, and two scan chains per tile.

Release 1.1 change review
=========================

The change request for saturating hit counters was reviewed before any design
work by one pass that had no part in the change and was given only the
requirements, the plan and the request. It found E1 to E13 below. Each row names
the design's answer and the run or check that covers it. The figures are those of
closing run S03.

.. list-table:: Findings on the change
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Saturation taken from the SRAM word alone misses a count that is forwarded.
       Counter A at 0xFFFFFFFE hit in two slots in a row wraps to 0 on the second
       hit, and so do A,B,A and A,B,C,A at ages 2 and 3, and a hit one slot after a
       write of 0xFFFFFFFF.
     - high
     - All ones is detected on each source (the SRAM word and ages 1 to 3) and
       selected by the same forwarding priority as the count.
     - ``test=counters`` (each source from 0xFFFFFFFE and from a written
       0xFFFFFFFF), the model's unit tests, ``eco1-netlist-equivalence``
   * - E2
     - A flag applied after the write-data mux forces a write to all ones, so
       clearing a saturated counter with 0 reads back 0xFFFFFFFF.
     - high
     - The flag is ORed into the incremented count only. A register write enters
       the history with the written value, as in 1.0.1.
     - ``test=counters`` (clears with 0 and 5, then hits), ``test=counter_race``
       (writes of 0, 5, 0xFFFFFFFE and 0xFFFFFFFF among hits)
   * - E3
     - A register read captured before forwarding returns 0xFFFFFFFE for a read
       one slot after the hit that saturated the counter.
     - medium
     - No change. A register read travels the counter pipeline and returns the
       forwarded count at K16 since release 1.0, as the plan states (Hit counters
       and forwarding).
     - ``test=counter_race``, ``test=counters`` (reads after the hits drained)
   * - E4
     - A flag formed on the word or on the wrong half saturates or wraps the other
       counter of the word.
     - high
     - Every source holds the addressed half only, and the history matches the
       whole counter number, bit 0 included.
     - ``test=counters`` (the request's case with each half as the saturated one,
       the neighbour counting on)
   * - E5
     - An edit of bank 0 alone leaves bank 1 wrapping: counter 257 at 0xFFFFFFFE
       gives 0x00000001 after three hits.
     - high
     - The RTL change sits in the per-bank loop. The layout script requires 32
       count registers of each kind in each bank and stops otherwise.
     - ``test=counters`` (counter 257), ``eco1-netlist-check`` (64 D pins changed)
   * - E6
     - A detect that misses bit 17 passes a case that starts at 0xFFFFFFFD:
       0xFFFDFFFF plus one hit must give 0xFFFE0000.
     - medium
     - No design change. The bench tests every bit at every source.
     - ``test=counters`` (one clear bit at a time, at the SRAM and at ages 1 to 3),
       the model's unit tests
   * - E7
     - The loop must close at 889 ps with the placement frozen. Added stages in
       series with the increment could make it miss.
     - medium
     - The detects work in parallel with the forwarding mux and the increment, so
       one OR gate and the enable's fan-out are added after the increment, in free
       sites beside the count registers.
     - sign-off slack and flat timing; the ECO stage's loop report (S03 record)
   * - E8
     - A flag flop per age would add clock sinks to the frozen tree and cells to the
       scan chains.
     - medium
     - The change adds combinational cells only.
     - ``frozen`` (clock tree), ``eco1-netlist-check``, scan shift on the ECO's top
   * - E9
     - Edits found by resynthesis replace far more cells than the change needs.
     - medium
     - The edits are written from the RTL change: 174 cells added, none removed,
       and 64 D pins moved, against goals of 200, 0 and 560 rerouted nets set
       before the run.
     - ``goals``, ``eco1-netlist-check``, ``eco1-equivalence-test`` (the proof
       fails with 1.0.1's netlist)
   * - E10
     - A shared increment made to saturate would stop the ECC counters too.
     - low
     - The ECC counters are in another module, which the patch leaves unchanged,
       and the specification states that they keep wrapping.
     - the model's unit tests (both ECC counters wrap), ``eco1-netlist-check``
   * - E11
     - A flag that gates the write enable makes the write controls unknown on a hit
       of a never-written counter.
     - low
     - The flag changes the data only, never the write enable or mask.
     - ``sim-xcheck`` on the copy, which runs ``test=lookups`` only; a hit on a
       never-written counter in four states is not run
   * - E12
     - A read issued near a hit has two right answers, so a fixed expectation fails
       at random or hides a fault.
     - low
     - The new reads come after the hits have drained, so one value is right.
     - ``test=counters``
   * - E13
     - CI runs nothing of the ECO, so a broken patch or query shows first in the
       closing run.
     - low
     - CI applies the patches, runs the copy's model tests, the tests of the ECO's
       own checks and sign-off's lock, design and bench checks on the copy. The
       layout script's queries run only in ``make signoff``, which needs the 1.0.1
       build.
     - ``ci-eco``, ``ci-signoff-eco``

Release 1.2 speed grade review
==============================

The section "Speed grade 1.25 GHz" of the specification was reviewed in one pass that
had no part in writing it and was given only the requirements, the plan and the change
request. The pass ran beside the grade's first layout run (G02), so it saw none of
that run's figures. It found V1 to V14. The section was then revised with the
measurements of G02, and the last column names the check or run that covers each
finding.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The path from a tile's ``hit_index`` through the eight-way select to K13 takes
       120 ps in the tile, 577 ps in the top and 27 ps of uncertainty. With the 100 ps
       of skew that the limits allow together it needs 824 ps of 800.
     - high
     - The path is judged by measurement at both corners, at the top through the
       tile's views and flat, not by the sum of the limits. G02 passes it with over
       160 ps at the top and 129.5 ps flat. The 1.125 GHz estimate of the top's part
       is corrected with G01's figure.
     - sign-off ``slack`` of ``castlebar_lpm_1250``, ``flat-timing``
   * - V2
     - The tile's output stage of 119 to 124 ps and a launching flop 30 ps late leave
       no margin in 153 ps, before the late derate and the wire.
     - high
     - The stage is taken from G02 on sign-off's parasitics with the derates: 118.9 ps
       with the flop's clock 4.4 ps after the mean, 25.8 ps of slack. A flop at the
       30 ps limit would leave 0.2 ps. No further change.
     - sign-off ``slack`` of ``lpm_tile_1250`` (``output_setup``)
   * - V3
     - The section did not say how the pins are held, so a new layout would move them
       as it did between 1.0 and 1.0.1.
     - high
     - Subsection "Pins": a committed table from 1.1's routed top, placed after the
       grid and again before global placement, where the flow placed them a second
       time.
     - sign-off ``frozen`` (ports, pins, pin order, outline against 1.1's routed top),
       the grade's layout check, ``pin-table-test``
   * - V4
     - Hold at FF and the tile offset were not derived. Mixed threshold voltages in the
       clock trees scale differently from SS to FF.
     - medium
     - The offset and hold are measured at both corners. G02: offset +13.6 ps at SS and
       +15.6 ps at FF, hold +6.1 ps (tile), +5.4 ps (top), +3.9 ps flat. The repair
       margins stay 10 ps (tile) and 5 ps (top).
     - ``targets``, ``flat-timing``, sign-off ``slack`` and ``clocks``
   * - V5
     - A 195 ps stage against 153 ps is 42 ps, but the tile's miss was 28.5 ps, and
       the split of each class was not given.
     - medium
     - The difference is the launching clock, 17.8 ps before the mean. G01 gives every
       class's worst path split into skew, clock to output, cells, wires and setup.
       No SRAM path was within 30 ps of failing.
     - run G01 (``make grade-diagnosis``)
   * - V6
     - The select into the SRAM address and the 64-way encode had no planned fix, and
       the SRAMs' period checks were not mentioned.
     - medium
     - Measured: the encode passes with 32.2 ps and the select into an SRAM address
       with 152.1 ps in G02. Sign-off checks the SRAMs' period and pulse width, and
       marks paths through them as estimates of typical-only views.
     - run G02 (``make grade-classes``), sign-off ``slack``
   * - V7
     - The fixed tile outline leaves about 36 um2 at 52% for larger drivers, upsizing
       and hold buffers.
     - medium
     - Measured: the routed tile fills 51.03% of its core.
     - the grade's layout check (utilization), sign-off ``placement``
   * - V8
     - Leakage was left out on an assumed count and figure per cell.
     - medium
     - The tile's sign-off power gives 27.4 uW of leakage in 7.211 mW (G02). The
       section gives the measured share and a bound at the 28% limit.
     - sign-off ``power`` of both grade levels, ``virus-power``
   * - V9
     - Scaling by 1.111 assumes the same netlist, and the top's sign-off IR share is at
       81% of its limit.
     - medium
     - The table is labelled an estimate, and the closing run's virus account and
       sign-off IR replace it. G02 measured the tile at 7.211 mW against 7.38 mW.
     - sign-off ``ir`` of ``castlebar_lpm_1250``, ``flat-ir``, ``virus-power``
   * - V10
     - The time base of the power windows at 800 ps and a fallback if another run's
       window exceeds the virus run were not given.
     - medium
     - The grade's design descriptions give the bench clock 0.8 ns, so runs and windows
       are taken at 800 ps. A miss would stand in the pending list as a weakness of the
       locked bench.
     - ``power-windows`` and ``power-runs`` on the grade
   * - V11
     - 28% of 16,694 cells is 4,674, not about 4,400.
     - medium
     - Corrected to the routed grade netlist: limit 4,755 of 16,985 cells in the tile,
       1,118 used.
     - ``targets`` (SLVT share at each level)
   * - V12
     - The plan's spare pipeline cycles cannot be used, since the locked bench fixes the
       latency at 17.
     - low
     - Subsection "RTL": the latency stays 17, any change keeps each port's cycle
       behaviour and is proven. No RTL change was needed.
     - sign-off ``bench`` (``bench_latency_cycles``), ``equiv`` and ``rtl``
   * - V13
     - Scan at the grade was not covered.
     - low
     - Subsection "Scan".
     - ``scan-shift`` on the grade's routed netlists, the layout check (chains)
   * - V14
     - The SRAM figures were not carried through sign-off, and the hot spot at the
       counter SRAMs was not mentioned.
     - low
     - The section states that sign-off and both analyses use 4.45 and 6.67 mW, and
       gives the density of about 24 W/mm2.
     - sign-off ``power`` and ``ir`` of ``castlebar_lpm_1250``, ``flat-ir``,
       ``ir-banks``

Release 1.3 power recovery review
=================================

The section "Power recovery at 1.125 GHz" of the specification was reviewed in one
pass that had no part in writing it and was given only the requirements, the plan and
the change request. It ran after the account (L01) and the correlation run (L02), and
before the new levels' first layout run. A test of the new tile's repair hook on a
scratch build ran before it and decided nothing. It found P1 to P11, and the section
was revised before the layout runs.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - With the mask as a third input of each isolation gate, a table of fully masked
       entries (the virus run's) goes quiet, while full masks with keys alternating
       between a match and a miss keep the compare switching: about 6.2 mW a tile
       against 3.9 mW for the patched virus run, so the virus run no longer bounds the
       power that the IR analyses scale.
     - high
     - The mask lever is not taken. The RTL lever is a clock gate ahead of the entry
       store's gates, whose saving does not depend on the table's contents.
     - ``power-windows`` (virus run highest at each level)
   * - P2
     - Downsizing to the flow's margin with sign-off's output reading can leave the
       path from a tile output through the top's eight-way select to the K13 register
       with about 55 ps for up to 70 ps of clock offset between the levels.
     - high
     - The path is judged whole, in the top's sign-off through the tile's views and in
       the slice's flat timing at SS and FF, on every routed run.
     - sign-off ``timing`` of ``castlebar_lpm_lp``, ``flat-timing``
   * - P3
     - The clock lever judged after the tree but before hold repair hides the hold
       buffers that more skew costs (about 0.23 uW each in the virus run).
     - medium
     - Levers are judged after global route, with hold repair done, and the tree stays
       bounded to 40 ps of skew.
     - runs L04 to L06, power estimate by group
   * - P4
     - A tile tree using 80 ps unevenly about its mean, with its mean 40 ps late and a
       top register 20 ps early, spans 115 ps across the slice.
     - medium
     - The tile tree is bounded to 40 ps, and the slice's skew is measured at both
       corners.
     - ``flat-timing`` (skew across the slice), sign-off ``clocks``
   * - P5
     - The mask input of a three-input isolation gate is redundant for the result, so
       synthesis may drop it and equivalence still passes.
     - medium
     - Settled by P1: the lever is not taken.
     - none needed
   * - P6
     - A power test driven from the tile's ports alone does not see the entries' masks
       and valid bits, so the router would price stages 2 to 8 as nearly idle.
     - medium
     - Sizing is judged by the project's estimate, which simulates the whole bench on
       the tile's netlist, and the router's pricing is taken only where that estimate
       confirms it.
     - ``power-runs`` estimate (100% of pins annotated)
   * - P7
     - A mask lever creates mutants that change no output.
     - low
     - Settled by P1. The new clock gate's enable has such mutants too, which sign-off
       replaces when its proof shows no output change.
     - sign-off ``mutants`` of ``lpm_tile_lp``
   * - P8
     - Proving the netlist against the patched RTL alone would pass a patch that changes
       the function.
     - low
     - The patched tile's final netlist is also proven against release 1.1's RTL.
     - equivalence of ``lpm_tile_lp`` with release 1.1's RTL
   * - P9
     - The input hold buffers waited on an input correlation that was not defined.
     - low
     - L02 found the input budgets read alike in both timers, so the input hold buffers
       stay and the group is budgeted to move only with the tree.
     - run L02
   * - P10
     - The budget did not sum to the goals, and the top's own cells had no budget.
     - low
     - The budget sums to 5.98 mW with the RTL lever, the top's cells are budgeted at
       1.1's 4.387 mW, and the attempt expected to meet each goal is named.
     - sign-off ``power`` of both levels
   * - P11
     - "Stops on a negative slack" could be read as ending the repair early.
     - low
     - The ECO stage repairs, then times the result one corner and mode a session and
       fails if any figure is negative.
     - ``tests/eco_stop``

Release 1.4 derivative review
=============================

The section "Derivative of 384 entries" of the specification was reviewed in one pass
that had no part in writing it and was given only the requirements, the plan and the
change request. It ran after the first layout runs of the new levels (D01 to D04), not
before them, so its findings were settled against a floorplan that already stood. It
found D1 to D8 without D3, which it could not test from those documents. D1, D2 and D4
are the cases of the plan's own review of the derivative.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Sign-off holds only the die's area. A 400 x 175 um die has the same 70,000 um2
       and puts the bump row j = 3 on its north edge, and a 280 x 250 um die puts the
       column i = 5 across its east edge.
     - medium
     - The layout check holds the die to the settings' ``DIE_AREA`` (350 x 200 um) and
       each side to a whole number of 50 um bump pitches. The bump sources of the
       sign-off configuration are written from the same die by
       ``scripts/ir/bump_sources.py``, which refuses a die that is not a whole number
       of pitches.
     - layout check ``outline/die`` and ``outline/bumps``, and its test with a
       337.5 x 176 um die; sign-off ``goals``
   * - D2
     - Tile rows centred in the die leave ``u_tile1``, ``u_tile2``, ``u_tile5`` and
       ``u_tile6`` with one whole bump square of one rail and 44% of a square of the
       other at one end, with the bump rows at y = 75 and 125 um wholly in the spine.
     - medium
     - The rows stand against the bump lattice: the lower row's north edge at
       y = 75 um and the upper row mirrored about the die's middle (south edge at
       125 um, a 50 um spine). The plan lists the eight alignments; the least feed is
       368 um2 on one rail (``u_tile1`` VDD, ``u_tile5`` VSS). At the first floorplan
       the tile-alone analysis stopped on the grid builder's straps over the lower
       tiles (run D03); at the fixed floorplan the worst is 0.554% VDD in ``u_tile6``
       and 0.504% VSS in ``u_tile2`` at 1.2 times (run D04).
     - ``tile-ir`` in runs D03 and D04 and in the closing run
   * - D4
     - The tile's die-area limit is a ceiling 7% over the estimate. A 1.25 to 1 tile
       of 82.69 x 66.15 um passes it and holds the same cells at 47.9%.
     - medium
     - The layout check holds a placed tile to 36% to 50% and a routed tile to 50% to
       54% (52% +/- 2 points), the bands that ``lpm_tile`` keeps (51.4% routed in
       release 1.1). The derivative's tile reads 49.5% placed and 51.79% routed.
     - layout check ``utilization`` at placement in CI and ``utilization/final`` in
       ``make signoff``, and its test with a routed tile at 41%
   * - D5
     - The plan keeps delay cells for hold, which the platform bars among its
       fractional-drive cells, while the layout check fails on any barred cell.
     - medium
     - The barred list is the level's own ``DONT_USE_CELLS``, release 1.3's tile list,
       which names every fractional-drive cell but ``HB1xp67`` to ``HB4xp67``. The
       check counts against that list.
     - layout check ``barred_cells`` at every stage of both levels
   * - D6
     - The top's tree is bounded at 40 ps of skew, and the first SLVT swap left the
       worst tile at +28.5 ps, 1.5 ps inside 30 ps, measured on the router's wires.
     - medium
     - The offset is judged on the flat timing of the routed slice at SS and FF, from
       the hand-off views and their extracted parasitics, against 30 ps
       (``targets``). With the bank grid fixed the rebuilt tree reads -7.7 to +2.2 ps
       at SS and -15.8 to -6.3 ps at FF (run D04).
     - ``targets`` with ``--offset-limit 30`` and ``flat-timing`` in the closing run
   * - D7
     - A write decode that drops bit 4 or 5 sends a write to entry 48 onto entry 32 or
       16 while entry 48 still reads 0, and a hit at an absent entry is hidden wherever
       a lower entry of the tile matches.
     - low
     - The 48-entry cases key each absent entry against rows of later tiles, so a false
       hit there wins over the expected one (run M03). A read-back of every present
       entry after each write to an absent one is not in the cases, and stays listed
       as a weakness of the bench.
     - sign-off ``bench``, ``mutants`` and ``coverage`` of both levels (run M03)
   * - D8
     - The die has strips outside the spine (below and above the tile rows and at the
       sides), where cells could land off the grid and far from their logic.
     - low
     - The macro placement removes every row outside the spine, so no cell of the top
       can be placed there.
     - ``FLW-0962`` in the floorplan log; layout check ``utilization`` over the rows
