L06: scan shift on the top of the power-recovered level
======================================================

The scan shift simulation passed on the routed netlist of ``lpm_tile_lp`` alone
(2 chains) but failed on ``castlebar_lpm_lp``. The 16 chains that run through the
tiles were reported as leaving after one shift with the output true, against
2,561 and 2,379 flops with the output inverted from the trace. The top's own
chains 16 and 17 passed. The new tile's store flops sit behind two clock gate
levels, so a race between cascaded gates and the flops' updates was suspected.
The simulation showed no such race. The fault was in the testbench.

Cause
-----

The testbench kept its pattern and its samples as one dynamic array a chain
(``bit pattern[CHAINS][]``). Verilator 5.046 builds the filling loop for more than
16 chains with a bound-check temporary, so ``new[]`` and every write landed in a
copy and the arrays stayed empty. A probe on the top read a size of 0 for all 18
chains, and a stub design with 17 or more chains gave the same, while 16 or fewer
filled correctly. Reads past the end return 0, so at the top the scan inputs were
held at 0 and every sample read 0. Any chain whose traced output is true then
passes at any length, and any inverted chain fails. The first trial of the search
(one shift, true) matches zeros, which explains the report.

With a zero input the probe followed chain 0 through the store flops of
``u_tile0`` for 48 shifts without a mismatch. The two gate levels and the top's
clock tree did not shoot through.

The tile's bench has 2 chains and was not affected. The top's earlier passes
(runs F04, T11 and the closing runs S01 to S05, release 1.1 included) came from
chains of even length, whose output is true, and did not test the top's chains.
Release 1.1's top binary from before the fix passed with chain 0 given as 7
flops instead of 2,604. The fixed bench passes the same netlists.

Fix
---

The pattern and the samples are now dynamic arrays of ``CHAINS``-bit words, one
word a shift. Before the shift each chain's pattern is read back: the store must
hold exactly the planned number of shifts, lead with eight ones and eight zeros,
and hold between a quarter and three quarters ones after them. Otherwise the
bench fails. The clock gate model and the comparison are unchanged.

Results
-------

Runs of ``make scan-shift`` on the netlists in ``build/``, written into each
level's ``checks`` folder.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Check
     - before
     - after
   * - ``GRADE=lp scan-shift-tile``
     - pass, 2 chains
     - pass, 2 chains
   * - ``GRADE=lp scan-shift-top``
     - fail, 16 of 18 chains
     - pass, 18 chains, 3,137 shifts
   * - ``ECO=castlebar_lpm_eco1 scan-shift``
     - pass (top on empty arrays)
     - pass, 18 chains, 3,180 shifts
   * - ``GRADE=1250 scan-shift``
     - not run
     - pass, 18 chains, 3,224 shifts
   * - ``GRADE=lp scan-shift-cut``
     - not run
     - fails as required (chain 1 open)
   * - release 1.1's top, chain 0 given as 7 flops
     - pass
     - fail, leaves after 2,604 shifts
   * - new top, chain 0 given as 2,560 flops
     - not run
     - fail, leaves after 2,561 shifts
   * - new top, chain 5 given as output true
     - not run
     - fail, output inverted
   * - new tile, one capture flop clocked 1 ns late
     - not run
     - fail, chain 0 leaves after 2,560 shifts

The last row is a copy of the tile's netlist in which the clock of
``u_entries.store[49].mask_word[18]`` (flop 1,281 of chain 0) passes an
``assign #1``, so that flop captures its predecessor's new value. The check reads
a chain one flop short, as a shoot-through must show:

.. code-block:: text

   chain 0 FAIL: the pattern leaves after 2560 shifts, output inverted; the trace gave 2561, inverted
   chain 1 length 2379 output inverted pass
   SCAN FAIL 1 of 2 chains

A copy of the bench with a store one shift short stopped at the read-back with
``SCAN FAIL chain 0: the pattern store holds 3575 of 3576 shifts or lost its values``.

Unchecked
---------

The wrong lengths and polarities and the read-back failure were run on their own
binaries and copies, outside the make targets. Delays were given only to the
shoot-through copy. The netlists are otherwise zero-delay, so no hold margin is
simulated. One seed was run.
