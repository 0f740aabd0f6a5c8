E01: each level's final netlist proven equal to its RTL
=======================================================

Inputs: the final netlists after the ECO stage of the routed tile of run T09 (signed
off in T10) and of the routed top of run P06 (signed off in P08), the top's
synthesized netlist, and the synthesis stages of both levels, all at commit ccfb407.
Both final netlists are byte for byte the hand-off netlists of those runs (SHA-256
``f00b49dc...`` for the tile, ``6489e5a7...`` for the top), and the synthesized top is
``a3f4502a...``. Every proof ran with 4 threads and a budget of 1,200 s.

Cause
-----

Run P07 left five compare points of the sign-off's RTL check to simulation::

   not a full proof: 5 of 6280 compare points rest on 20000 random cycles
   (u_nexthop.access_word[56], u_nexthop.access_word[58], u_nexthop.access_word[61] and 2 more)

The other two are ``access_word[62]`` and ``[63]``. All five are check bits of the
next-hop write word. ``access_word[63:56]`` takes ``acc_wdata[31:24]`` on a raw
diagnostic write and the encoder's check byte otherwise, and each check bit is the
parity of 21 of the 56 data bits. In the synthesized netlist each of these parity
trees is built from the sum outputs of 7 or 8 full adders (``FAx1``), grouped
differently from the RTL's reduction. A miter of two parity trees of different shape
offers few internal equivalences that SAT sweeping can merge, and that check bounds
every SAT call at 3,000 conflicts, as its command line in the run's folder shows. The
five points were still open after both bounded passes and fell back to random
cycles. The other three check bits are built the same way and were proven within
the bound, so the margin is narrow either way. The design is not at fault, and it
was not changed.

Fix
---

The equivalence checker proves the netlist against a word-level reference of the
RTL, which keeps each check bit's parity as one reduction cell, and it takes the synthesis
stages as hints. New make targets prove the final tile, the synthesized top and the
final top with it, and ``make signoff`` now runs all three. At the top, the eight
tiles and four SRAMs are compared at their pins, and the tile's inside is proven by
the tile's own target. The five bits drive the write data pins of ``u_nh_ram0`` and
``u_nh_ram1``, which are among the top's compare points.

The top's stages name the tile as a cell of its Liberty view. With the tile given as
a black box from its RTL, the checker read none of the stages and still proved the
final top in 9.1 s without hints. The targets read the tile from its Liberty view
instead, so the stages serve as hints at the top as well.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Before
     - After (proof against the RTL)
   * - tile, final after the ECO
     - not proven, only the placed tile (CI)
     - 835 of 835 compare points (40 outputs, 795 register words), 11.1 s
   * - top, synthesized
     - sign-off RTL check, 6,275 of 6,280 points proven, 5 on random cycles
     - 1,318 of 1,318 compare points, 5.4 s
   * - top, final after the ECO
     - compared with the synthesized netlist only
     - 1,318 of 1,318 compare points, 6.7 s

The top's 1,318 compare points of the reference are 112 outputs, 132 register words
and 1,074 pins of the tiles and SRAMs; its netlist side has 4,722 (synthesized) and
8,102 (final) points at single bits. The tile's netlist side has 20,595 points and
5,205 registers. No point was open, one-sided or skipped, and peak memory stayed
under 0.7 GB. The placed tile's target, which now shares the recipe, passes as
before (835 of 835, 11.7 s).

Each final target was seen to fail on a bad netlist. With the D pins of
``u_prio_enc.hit_index[0]`` and ``[1]`` swapped in the tile, the checker found a
difference at ``hit_index[0]`` in 44.7 s. With those of ``u_nexthop.access_word[56]``
and ``[57]`` swapped in the top, it found one at ``u_nh_ram0`` write data bit 57 in
20.2 s. Both ended as not equivalent, and the targets failed. A report with five
open points and a missing report were both rejected by the points check. Excerpts of
the checker's reports are kept with the tools.

Not checked
-----------

- Scan. ``scan_en`` is held at 0, and the scan outputs are taken off both designs.
  The shift path rests on the scan shift simulation of run F04.
- At the top, which has two clocks, glitches on clocks and resets are not looked
  for. Crossings are judged by the sign-off's crossing check.
- Registers are compared as free, not paired one to one. The claim is that every
  power-up state of the netlist acts as some state of the RTL. A run that pairs
  registers by name could not pair all of the top's registers and gave no answer,
  so it is not used.
- One x constant in the top's reference is left free, so the netlist had to agree
  for either value.
- The SRAMs are compared at their pins only.
- The sign-off's RTL check is unchanged, so its report will still name the five
  points. These proofs decide the same points on the same synthesized netlist.
- ``make signoff`` was not run end to end. The proofs ran on copies of the main
  build's netlists and stages, with make told not to rebuild the databases, and the
  bad-netlist test ran as its script directly for the same reason.
