===========================
Castlebar-LPM specification
===========================

Design
======

Castlebar-LPM is the ternary longest-prefix-match slice of one forwarding pipeline
of a router ASIC. It holds 512 IPv4 prefix entries, which override the algorithmic
route table that follows it. The slice is built in ASAP7 for a core clock of
1.125 GHz.

The slice consists of eight copies of the hardened search tile ``lpm_tile`` and the
top ``castlebar_lpm``. Each tile holds 64 entries in flip-flops. An entry has a
32-bit value, a 32-bit mask and a valid bit. The top holds the key and update
distribution, an eight-way select, a next-hop table of 512 words with SEC-DED in two
256x64 SRAMs, 512 hit counters of 32 bits in two 128x64 SRAMs, and a register port on
its own clock.

A lookup enters with a key and a 12-bit tag and leaves as one result, in order, after
a fixed latency. The slice accepts one lookup per cycle and has no backpressure
on either side. The ports, the register map and the outcome wherever
requests meet are given in the Castlebar-LPM interface specification.

Function
--------

An entry matches a key K when it is valid and ``((K ^ value) & mask) == 0``. A mask
bit of 1 compares that key bit. Each tile returns its lowest matching entry. The top
takes the result of the lowest-numbered tile that found a match, so tile 0 has the
highest priority. The 9-bit index of the hit is ``{tile, entry}``. Software keeps the
entries sorted by prefix length, longest first, so that the first match is the
longest prefix.

A hit returns the 56 data bits of next-hop word ``index``, corrected by SEC-DED, and
increments hit counter ``index``. A miss returns zeros for hit, index and next hop,
reads no next-hop word and changes no counter.

Pipeline
========

Each row below is a capture edge, counted from K0, the edge at which the key is
accepted. The result is registered at K17, which is within the specification's
bound of 22 cycles. The five spare cycles are held for re-pipelining the three
paths that the requirements name: the 64-way encode, the select into the SRAM
address and the counter update loop.

.. list-table:: Lookup pipeline
   :header-rows: 1
   :widths: 8 18 74

   * - Edge
     - Place
     - Registered
   * - K0
     - spine, west end
     - key, tag and valid (``lpm_key_dist``)
   * - K1
     - spine, at each tile column
     - key copy for the two tiles of column c (``u_tile<c>`` and ``u_tile<c+4>``)
   * - K2 to K12
     - tile
     - the tile pipeline (table below)
   * - K13
     - spine, middle
     - eight-way select (``lpm_select``) into ``sel_valid``, ``sel_hit`` and ``sel_index[8:0]``
   * - K14
     - SRAM pins
     - next-hop bank and counter bank capture the address from the bank's address mux
   * - K15
     - spine
     - next-hop word and counter word in flops, per bank
   * - K16
     - spine, east end
     - SEC-DED check and correction, counter increment with forwarding
   * - K17
     - spine, east end
     - result output register, counter write port captures the new count

The tag and the valid bit travel beside the lookup in a delay line of the top
(``lpm_result``) from K0 to K17. The tiles do not carry the tag.

Tile pipeline
-------------

Tile inputs are registered at the tile edge, and tile outputs come straight
from flops. Stage s compares key nibble ``[35-4s:32-4s]``, so stage 1
compares bits [31:28] and the most significant nibble goes first.

.. list-table:: Tile pipeline
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Registered
   * - K2
     - input register, with ``kv[0]`` from ``key_valid`` in every cycle and ``k[0]`` from ``key_value`` only when ``key_valid`` is 1
   * - K3 to K10
     - compare stage s = 1 to 8 registers the match bits ``m_e[s]`` of all entries, and the key shift register moves on
   * - K11
     - first level of the priority encoder, with a found bit and a 3-bit index for each group of 8 entries
   * - K12
     - tile outputs ``hit_valid``, ``hit_found`` and ``hit_index``, the lowest matching entry (0 when none matched)

The update path has a timing of its own. The top registers an update at edge U. The tile
registers the update fields at U+1 and writes the entry field at U+2. The read-back
register ``rbk_data`` is loaded at U+2 from the registered entry and field numbers in
every cycle.

Compare stage
=============

The compare follows the stage-controlled pipeline of "SCP-TCAM: A Power-Efficient
Search Engine for Fast IP Lookup", sections III and IV, with a nibble in place of a
bit in each stage. An entry that mismatched in one stage stops switching in the
stages after it. The requirements ask that each stage, with its enable, completes
in one cycle.

For entry e, ``m_e[0] = valid_e & kv[0]``. Stage s computes

``c = AND over the nibble of ~(M & (K ^ V))``

and registers ``m_e[s] <= m_e[s-1] & c``. Stage 8 also ANDs the entry's current
valid bit, so a lookup hits an entry only if the entry was valid at the edge that
registered stage 1 (K3) and at the edge that registered stage 8 (K10).

Enables
-------

Each entry's match flop ``m_e[s]`` has the enable ``m_e[s-1] | m_e[s] | reset``.
The match flops of eight neighbouring entries share one clock gate, enabled by the
OR of their eight enables. A group whose entries have all mismatched clocks its next
match flops once to clear them and then stops. A flop whose own enable is low while
its group is clocked reloads its 0, which does not change the function. One gate per
flop would cost as much area as the flop it gates and would put 512 gated branches
into each tile's clock tree. The reset term clears the match flops ``m[1..8]``
synchronously, so no match bit is unknown after reset.

The key shift register keeps only the nibbles still needed. ``k[0]`` holds 32 bits
and ``k[s]`` holds nibbles s+1 to 8. Each key stage has a valid bit ``kv[s]``, which
moves in every cycle. Key stage s loads only when ``kv[s-1]`` is 1, so each lookup's
nibbles stay paired with its own match bits across gaps in the key stream, and an
idle tile does not switch.

Operand isolation
-----------------

The key nibble into entry e's compare in stage s is ANDed with ``m_e[s-1]``. The
compare gates of a mismatched entry therefore hold still while later keys pass. These
AND gates do not change the match result, so synthesis must be told to keep them.

Entry updates
=============

Entries are written over a broadcast update bus, one field of one entry in each
access. The fields are the value, the mask and the control word, whose bit 0 is the
valid bit. The top decodes a write strobe for each tile. One register address writes
the same entry field in all eight tiles at once, so the bench sets up all 512
entries in 3 x ENTRIES accesses. Read-back returns one field, registered in the tile
and selected 8 to 1 in the top.

A write of the value or the mask of a valid entry gives lookups in flight a mixed
compare, in which some nibbles use the old field and some the new. The documented
software order avoids this:

1. clear the valid bit,
2. write the value and the mask,
3. set the valid bit.

The order is safe because of the stage-8 check. A lookup samples the valid bit at
K3 and at K10, which are 7 cycles (6.2 ns) apart. Successive update writes are at
least four ``reg_clk`` cycles (20 ns) apart, because each access completes a
four-phase handshake through two synchronizers. A lookup that sees the entry valid
at both edges therefore saw no field change between them.

Next-hop table
==============

The table holds 512 words of 56 data bits and 8 check bits in ``u_nh_ram0`` and
``u_nh_ram1`` (``fakeram_256x64``, one read-write port). The bank is ``index[8]`` and
the address is ``index[7:0]``. A word holds the data in bits [55:0] and the check
bits in bits [63:56].

The code is a Hsiao SEC-DED (64,56) code. Data bit i has as its column the i-th 8-bit
value of weight 3 in increasing order (0x07, 0x0B, 0x0D, 0x0E, 0x13 and so on), which
uses all 56 such values. Check bit j is the XOR of the data bits whose column has bit
j set, and its own column is ``1 << j``. The syndrome is the stored check bits XOR
the check bits computed from the stored data.

.. list-table:: Syndrome decode
   :header-rows: 1
   :widths: 25 75

   * - Syndrome
     - Result
   * - 0
     - clean word
   * - weight 1
     - single error in a check bit, data delivered as stored, counted as corrected
   * - weight 3
     - single error in the data bit with that column, which is inverted, counted as corrected
   * - any other
     - uncorrectable, data delivered as read, counted, and the lookup's index kept

Corrections are not written back, so a stored error is corrected and counted again
on each read. A word is written in two register accesses. The low half is staged
first, and the write of the high half commits the word with the check bits of the
encoder. A diagnostic address commits the word with check bits given by software, so
that the bench can plant errors through the register port.

Hit counters and forwarding
===========================

Counter n (n is the 9-bit index) is half ``n[0]`` of word ``n[7:1]`` in bank ``n[8]``,
held in ``u_cnt_ram0`` and ``u_cnt_ram1`` (``fakeregfile_128x64``, one read port and
one write port with a write mask). Half 0 is bits [31:0]. Each hit reads the word at
K14, captures it at K15, registers the incremented half at K16 and writes that half
alone at K17 through the active-high write mask. Updates of the two counters of one
word therefore do not disturb each other.

From release 1.1 the increment saturates at 0xFFFFFFFF, where release 1.0.1 wrapped at
2^32. All ones is detected on the count of each source (the SRAM word and ages 1 to 3
below) and selected beside the count, and the flag forces only the incremented count
to all ones. A register write therefore still sets any value. The ECC event counters
keep wrapping.

An update is visible to a read of the SRAM only four cycles after its own slot.
Take an operation X in slot t (its K13 edge). X reads at edge t+1 and its write
lands at edge t+4. A later operation d cycles behind reads at edge t+d+1, which sees
the written word only for d of 4 or more. For d = 3 the read falls on the write
edge, and the project's model of ``fakeregfile_128x64`` returns the old word there.
Each bank therefore keeps a history of its last three operations that wrote a count
(ages 1 to 3, which are the K16 register and two delayed copies), each with a valid bit, the
8-bit counter number within the bank and the count. At K16 the youngest matching age
wins, and the SRAM word is used when none matches. Back-to-back hits and the
sequences A,B,A and A,B,C,A on one counter count all hits.

A register write of a counter goes down the same pipeline as an operation that
replaces the count with the written value and enters the history. A register read
goes down the same pipeline, returns the forwarded count and writes nothing. The
order of hits and register accesses on one counter is therefore the order of their
slots.

Register port and the slot rule
===============================

The register port is a four-phase request and acknowledge on ``reg_clk`` (200 MHz),
asynchronous to ``clk``. Inside the slice the request and the acknowledge cross as
levels, each through a two-flop synchronizer (``lpm_sync``). The request fields are
held while the request level is high and are read by the core only after the
synchronized level, so they cross as qualified data. The return data crosses the same
way under the synchronized acknowledge level. The protocol rules are in the
Castlebar-LPM interface specification.

Entry accesses use the update bus and do not wait for lookups. The status registers
are decoded in ``lpm_regport``. Next-hop and counter accesses use an SRAM bank and
obey the slot rule:

- At the K13 register, bank b is used by a lookup when ``sel_valid & sel_hit`` is 1
  and ``sel_index[8] == b``. The lookup uses both the next-hop bank and the counter
  bank of its index.
- A waiting register access to bank b of a table takes the first K13 cycle in which
  no lookup uses bank b. It then goes through that bank's address mux, capture
  register and, for counters, forwarding. A register access captures its word into a
  separate return register.
- An access does not displace a lookup and does not wait on the other bank. While
  lookups use its bank in each cycle, it waits.

Resets
======

Each clock domain has its own reset input, ``rst_n`` for ``clk`` and ``reg_rst_n``
for ``reg_clk``. Both are asynchronous and active low.

Reset synchronizers
-------------------

Each domain has one reset synchronizer (``lpm_reset_sync``, instances
``u_core_reset_sync`` and ``u_reg_reset_sync``). It contains two flops with an
asynchronous clear, which catch a reset pulse of any width, followed by two plain
flops on the same clock. All synchronous resets of the domain are driven from the
last plain flop. Both edges of the internal reset therefore leave a clocked flop and
are timed, and the raw input reaches only the two clear pins.

The synchronized reset asserts at the second or third rising edge after the input
falls and releases at the fourth or fifth rising edge after it rises. A pulse of any
width gives at least two cycles of synchronous reset. The synchronizer flops are the
only flops without scan.

The tile's ``rst_n`` port is synchronous. It is driven from the core synchronizer and
registered once at the tile edge, so a tile enters and leaves reset one cycle after
the top. The top's select register is itself in reset in the cycle in which a tile
may still present an old hit, because the synchronous reset lasts at least two
cycles.

What is reset
-------------

The reset clears the entry valid bits, the pipeline valid bits, the match flops
``m[1..8]``, the counter forwarding history, the handshake state and the ECC status
registers. It leaves the SRAM contents, the entry values and masks, and the data
registers (the next-hop staging register among them) as they were. All flops other
than the synchronizers uses a synchronous reset or none, since the scan flops of
ASAP7 have no asynchronous reset.

Handshake holds
---------------

Each side of the register-port handshake has a hold flop, so that a reset of either
domain puts both sides in a known state and no completed access is replayed.

- The core hold is set by the core reset or by the register-port reset synchronized
  into ``clk``. It is released only when both of those are inactive and the core has
  seen the register side's hold high through its synchronizer for at least two
  cycles. The dropped request level has then crossed.
- The register hold is the register-port reset OR the core hold synchronized into
  ``reg_clk``.
- While the core side is in hold, its acknowledge level is 0 and it takes no request.
  While the register side is in hold, its request level is 0, and an access waiting
  for its acknowledge is dropped. An ``rp_ack`` already raised still completes its
  four phases, unless the register-port reset itself clears it.

The release of the holds needs ``reg_clk`` to run. The outcomes that the ports show
are given in the Castlebar-LPM interface specification, section "Resets".

Clocking and modes
==================

.. list-table:: Clocks and modes
   :header-rows: 1
   :widths: 20 20 60

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 0.889 ns
     - core, mode ``func``
   * - ``reg_clk``
     - 5.0 ns
     - register port, asynchronous to ``clk``, mode ``func``
   * - both
     - 10.0 ns
     - mode ``shift``, with ``scan_en`` held at 1 by case analysis

Setup is closed at SS (0.63 V, 100 C) and hold at FF. Both use 5% OCV derates early
and late on cells and nets, and 10% on the SRAMs, whose views are typical only.
Setup uncertainty is 27 ps and hold uncertainty 8 ps. Power and IR drop are analyzed
at TT. Drop as a share of the supply is the same at all corners to first order,
because current scales with voltage at a fixed frequency.

Clock skew is at most 80 ps within a tile and 100 ps across the slice. SLVT cells are
at most 28% of the cells at each level, and LVT is unrestricted.

Crossings between ``clk`` and ``reg_clk`` are bounded with ``set_max_delay
-ignore_clock_latency`` and excluded from hold, and each is listed as a synchronizer,
reset or qualified crossing. A qualified crossing is bounded to one period of the
receiving clock, because its qualifying level takes at least that long through its
two-flop synchronizer.

Port budgets
------------

Port delays count from the mean clock arrival at the registers of the level.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 14 22 20 44

   * - Level
     - Ports
     - External delay
     - Left inside, after 27 ps uncertainty
   * - top
     - ``key_*`` in
     - 0.355 ns
     - 0.507 ns from the west pins to the K0 registers
   * - top
     - ``res_*`` out (10 fF)
     - 0.400 ns
     - 0.462 ns from the K17 clock to the east pins
   * - top
     - ``rp_*`` in and out (4 fF)
     - 2.0 ns against ``reg_clk``
     - 2.973 ns
   * - top
     - ``scan_*`` in ``shift``
     - 2.0 ns
     - 7.973 ns
   * - tile
     - every input
     - 0.45 ns
     - 0.412 ns to the edge register
   * - tile
     - every output
     - 0.62 ns
     - 0.24 ns from the output flop's clock

The top's inputs are driven by ``BUFx4_ASAP7_75t_L``.

The tile budgets split each path that crosses the tile edge. On the input side the
top's distribution flop at K1 and about 100 um of wire take 0.45 ns, and the tile
keeps the rest of the period, 0.45 + 0.44 = 0.889 ns, for a wire and its edge
register. On the output side the top's eight-way select, its index mux and the bank
address mux, after about 200 um of wire, take 0.62 ns. The tile keeps 0.24 ns, so
0.62 + 0.24 ns is the period less the setup uncertainty. The longest top part is
``hit_index`` from ``u_tile3`` to the K13 register, estimated at 0.43 to 0.50 ns.
Run G01 measured it at 0.55 ns of cells and wire on release 1.1's layout, within the
budget at 889 ps (section "Speed grade 1.25 GHz").

The top's clock tree advances the tiles' ``clk`` pins by the tile's insertion delay,
so the mean register arrivals of a tile and of the top differ by at most 40 ps. The
output side keeps 0.62 - 0.50 = 0.12 ns for that offset. The port registers of each
level are held within 30 ps of that level's mean arrival, so a path across the tile
edge sees at most 30 + 40 + 30 = 100 ps of skew, which is the limit across the slice.

Floorplan
=========

Tile
----

The tile is a rectangle 1.25 times as wide as it is tall, sized for 52% standard-cell
utilization after routing (cells and taps over the core). Its outline follows from
its cell area:

``A_core = A_final / 0.52``, ``height = sqrt(A_core / 1.25)``, ``width = 1.25 x height``,

where ``A_final`` is the synthesized cell area plus the scan flops' extra area
(SDFHx1 is 0.073 um2 larger than the flop it replaces) plus the growth from the clock
tree, repair and taps. The height is rounded up to whole rows of 0.27 um.

.. list-table:: Tile outline
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Estimate
     - Measured (run S01)
   * - cells after synthesis
     - 26,000
     - 14,542
   * - flops
     - 4,900
     - 4,940
   * - cell area with scan flops
     - 3,400 um2
     - 2,963 um2
   * - growth from tree, repair and taps
     - 10%
     - 9.2%
   * - final cell and tap area
     - 3,740 um2
     - 3,235 um2
   * - core area at 52%
     - 7,190 um2
     - 6,291 um2 (262 rows)
   * - core width x height
     - 95 x 76 um
     - 88.94 x 70.74 um
   * - die width x height
     - 97 x 78 um
     - 91.125 x 72.9 um
   * - utilization after routing
     - 52%
     - 51.4%

The estimate takes 0.36 um2 for each scan flop and 0.075 um2 for an average gate. On
the measured area the rule asks for 6,220 um2 of core and 261.3 rows, so the tile has
262 rows and is 51.4% full after routing. The tile has fewer cells than the estimate
because the compare of a whole entry maps to a few complex gates per nibble. With 64
entries a routed tile has 16,694 cells, under the estimate of 26,000, so ``ENTRIES``
stays 64 (section "Size").

The tile's entries stack along its height, and the eight compare stages run along
its width in eight columns, stage 1 at the west. The key shift register runs along
the spine edge, and each stage's key nibble enters its column from there and rises
to all entries. Each entry's match bits run west to east along its row. Value and
mask nibble s, with its write data and read-back mux, sit in column s. The priority
encoder sits at the east end beside the output ports.

The ports lie on the long edge that faces the spine. Key, write data and read-back
nibble s sit at column s, and the hit outputs sit at the east end. The 120 signal
ports and the clock fit with ease on an edge of about 95 um.

The tile routes on M1 to M6. One third of its M6 tracks is left free in horizontal
bands, drawn as M6 routing blockages in the tile and as free space in its abstract.
The top's key and result buses (about 125 bits) run along the tile rows in those
bands. The tile of run S01 has 1,139 M6 tracks, and four bands of equal height hold
384 of them (33.7%).

Top
---

Two rows of four tiles sit around a horizontal spine, with channels of at most 10 um
between tiles. The upper row, ``u_tile0`` to ``u_tile3`` from west to east, is placed
R0 with its ports to the south. The lower row, ``u_tile4`` to ``u_tile7``, is mirrored
MX with its ports to the north. Column c holds ``u_tile<c>`` and ``u_tile<c+4>``.

The spine holds, from west to east:

- key input and distribution,
- update distribution, the eight-way select and the two next-hop SRAMs,
- SEC-DED, the two counter SRAMs, the counter logic and the result registers.

The register-port logic and its synchronizers sit at the south side of the spine
under the middle of column 2, wired to the south pins over ``u_tile6`` on M7. Column 1
was planned, but there the register port's flops piled up at the corner of a
next-hop bank and the global route overflowed (run P03). The SRAM pins lie on the
west edge of each macro on M4. ``u_nh_ram0`` is mirrored (MY), so the two next-hop
banks face the select and address logic between them. Each SRAM keeps room for about
five hold buffers on each input beside its pins, with soft blockages above and below
it.

Keys, ``clk`` and ``rst_n`` enter on the west edge and results leave on the east edge.
The register port, ``reg_clk``, ``reg_rst_n`` and scan are on the south edge.

The die is 400 x 200 um, so that it holds eight by four bump sites at the 50 um pitch
(section "Power grid and IR drop"). The tile columns are 93.312 um apart, which is the
tile width plus the least channel of 2.16 um, rounded up to the 0.432 um macro grid.
That leaves channels of 2.187 um, and the spare width lies at both sides (14.256 um
at the west, 14.683 um at the east). The channels hold no rows, since the top's wires
cross the tile rows on M7 and in the tiles' M6 bands. The lower row stands 1.08 um
above the die edge, so that the south pins keep their slots, and the upper row ends
0.2 um below the north edge. The spine between the rows is what the die height leaves,
52.92 um. It must hold the 42.0 um next-hop SRAMs with 4 um to spare, while its logic
(11,194 placed cells) fills 8.6% of its rows. The figures are those of run S01.

The top routes signals on M1 to M7, and M8 and M9 carry power only.

Power grid and IR drop
======================

The IR limit of the requirements is 3% of the supply per rail at 1.2 times the
power-virus power. The project's own analyses load every instance with 1.2 times its
measured virus power and judge the drop against 3%, and they also solve the grid at
the measured power and report that drop beside it. Sign-off loads the measured power,
so its limits are shares of 2.5%, which is 3% scaled back by 1.2, because static drop
is linear in current.

Grid
----

The slice has one supply pair, VDD and VSS. The tile grid has M1 and M2 followpin
rails, M5 vertical straps and M6 horizontal straps outside the reserved bands, and
its supply pins are on M6. The top repeats this in the spine, adds M7 vertical straps
over the whole die that reach the tiles' M6, and M8 horizontal and M9 vertical wide
straps with stacked vias at every crossing.

Bumps form a checkerboard at 50 um pitch over the die, centered at (25 + 50 i,
25 + 50 j) um from the die's lower-left corner, with VDD where i + j is even and VSS
where it is odd. Each bump lands on M9 and feeds the analysis at each M9 strap point
within a 20 um square about its center.

Two places need a denser grid than the stock pitch. The whole entry array switches
at once under the virus load, and the densest clock buffering sits at the center of
the tile. ``u_cnt_ram0`` draws 6 mW over its 281 um2, about 21 W/mm2.

Analyses
--------

.. list-table:: IR analyses
   :header-rows: 1
   :widths: 28 46 12 14

   * - Analysis
     - Scope and feed
     - Limit
     - Reports
   * - flat (project's own script)
     - all cells of the top and the eight tiles, fed at the bump squares, once with
       each SRAM bank loaded
     - 3% at 1.2 times
     - worst location per rail, worse bank
   * - each tile alone (project's own script)
     - the tile with the top's M7 to M9 straps over its footprint, fed at the bump
       squares of each of the eight placements that its instances have
     - 3% at 1.2 times
     - worst alignment per rail
   * - sign-off, top
     - fed at the bumps, tiles as macros drawing their own run's power at their M6 pins
     - 1.5% at 1.0 times
     - per rail
   * - sign-off, tile
     - fed at its M6 supply pins
     - 1.0% at 1.0 times
     - per rail

For each rail the project's analyses report the worst drop in mV and in percent of
the 0.7 V supply, its place (x and y in um, the layer, the instance whose pin it is
and the tile, SRAM or top logic under it) and the rail's total current. Every
instance draws its power over the supply voltage, so the rail's current is the total
power over the supply, and the two rails carry the same current.

The sign-off limits share the 2.5% between the levels, because their drops add. The
split may be moved between the levels after the first measured pass, but the total
may not.

.. figure:: images/ir_flat_VDD.png
   :alt: static drop of VDD over the slice, eight tiles around the spine
   :width: 800

   VDD drop of the flat analysis at 1.2 times the virus power, in its worse bank
   case, from run S02 (``make flat-ir ir-maps``).

.. figure:: images/ir_flat_VSS.png
   :alt: static drop of VSS over the slice, eight tiles around the spine
   :width: 800

   VSS drop of the flat analysis at 1.2 times the virus power, in its worse bank
   case, from run S02.

SRAM power
----------

The requirements give 4 mW for a ``fakeram_256x64`` and 3 mW for a
``fakeregfile_128x64``, each at one access per cycle. In the virus run all lookups
hit index 0, so ``u_nh_ram0`` is read in each cycle (4 mW) and ``u_cnt_ram0`` is
read and written in each cycle (6 mW). Sign-off gives each macro of a kind its
maximum, 4 mW and 6 mW. The flat analysis loads each instance by its access count in
the power window.

A workload may send its lookups to either bank, so the flat analysis is run twice.
The first case loads ``u_nh_ram0`` and ``u_cnt_ram0`` as the virus run measured them.
The second moves the same access rates to ``u_nh_ram1`` and ``u_cnt_ram1`` and leaves
bank 0 idle. The worse case of each rail is reported. Because static drop is linear
in the load, a workload that splits its lookups between the banks gives at every node
a drop between those of the two cases, so the two cases bound it. The top's own cells
keep their power from the virus run in both cases.

Power-virus run and power window
--------------------------------

The virus run (bench run ``+test=virus``) lasts under 50,000 core cycles, set-up
included. Every entry of all eight tiles is valid and matches through all eight
stages while the key bits toggle in every cycle, and every lookup reads the next-hop
table and updates a counter. Its standard-cell power is the highest of all runs.

The set-up writes the mask and the control field of all 512 entries through the
all-tiles address (with a mask of 0 an entry matches whatever its value holds), then
next-hop word 0 and counter 0. It takes 5,275 cycles, and the whole run 7,412. Averaged
over a 50,000-cycle run a set-up of about 6,500 cycles would dilute the power by 13%,
so a drop read as 2.5% could be 2.87% under sustained load. All power and IR
analyses therefore use the window from ``FIGURE virus_window_start_ns`` to ``FIGURE
virus_window_end_ns``, which the run prints. The window opens when set-up is over and
the pipeline is full of virus lookups.

Test
====

The design has full scan. All flops except those of the reset synchronizers are
ASAP7 SDFH scan flops (inverting QN). The flops are swapped after the floorplan, and
the chains are stitched by location after global placement. After the clock tree
each chain keeps its ends and is walked again one clock leaf at a time, so that fewer
hops need hold buffers. Clock gates are
``ICGx1_ASAP7_75t_R`` behind ``lpm_clock_gate``, with SE driven from ``scan_en``.

.. list-table:: Scan chains (run S01)
   :header-rows: 1
   :widths: 30 30 40

   * - Chain
     - Ports
     - Flops
   * - tile t, chain k (k = 0, 1)
     - ``scan_in[2t+k]``, ``scan_out[2t+k]``
     - 2,604 (k = 0) and 2,336 (k = 1) of the tile's 4,940
   * - top, ``clk``
     - ``scan_in[16]``, ``scan_out[16]``
     - the top's own 1,602 ``clk`` flops
   * - top, ``reg_clk``
     - ``scan_in[17]``, ``scan_out[17]``
     - the 88 ``reg_clk`` flops

A chain holds at most 3,000 flops and does not mix clock domains, and no chain ends on
the first stage of a synchronizer. In the RTL the scan outputs are tied to 0 and the
scan inputs are unread. A scan shift simulation passes a pattern through every
chain.

The four-state simulation runs the bench with ``+test=lookups +xcheck``. It fails if a
control output of the slice is unknown once reset has acted: ``res_valid``,
``res_hit`` and ``rp_ack``. The bench sees the tiles only through the top's ports, so
an unknown ``hit_found`` shows as an unknown ``res_hit``, while an unknown
``hit_valid`` of a tile that found nothing does not show.

The self-checking testbench ``lpm_tb`` has the runs below, within 40 s together.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Covers
   * - ``test=lookups``
     - random lookups with random gaps between keys, against the reference model, and
       the latency figure
   * - ``test=counters``
     - back-to-back sequences A,A and A,B,A and A,B,C,A on one counter, with register
       reads and writes between hits, and saturation at 0xFFFFFFFF from release 1.1
       (wrap in 1.0.1)
   * - ``test=idle_bank``
     - register accesses to bank 1 under continuous hits on bank 0, with the bounded
       wait asserted
   * - ``test=core_reset``
     - ``rst_n`` alone in mid-traffic with an access pending, a one-cycle pulse after an
       acknowledged entry write, ``rp_req`` held across the reset, and an access in the
       first cycle after it
   * - ``test=reg_reset``
     - ``reg_rst_n`` alone in mid-traffic with an access pending, ``rp_req`` held across
       it, and an access in the first cycle after it
   * - ``test=both_resets``
     - both resets together in mid-traffic, released in both orders, and an access in
       the first cycle after
   * - ``test=rewrite``
     - entry rewrites during lookups in the documented order, the all-tiles write, and
       read-back
   * - ``test=ecc``
     - single and double errors planted through the diagnostic address, corrected data,
       counts and last index
   * - ``test=counter_race``
     - a register write or read of a counter within three cycles before and after hits
       on it
   * - ``test=regmap``
     - every register, read-back of each field, unmapped addresses and the all-tiles
       write
   * - ``test=entries``
     - every entry of every tile written field by field through single-tile writes,
       the tiles made valid from tile 7 down so that each answers for all its
       entries, single key bits flipped at every stage, the reserved field, read-back
       from each tile, and a core reset that clears every valid bit and keeps values
       and masks
   * - ``test=virus``
     - the power-virus run, with the figures ``latency_cycles``,
       ``lookups_per_cycle_pct`` and the power window

RTL freeze
----------

The RTL is frozen at commit b3aeb78 ("Gate the match flops in groups of eight
entries"). From then on coverage runs in continuous integration, and a change of the
RTL needs a reason from a report, a review or a failing test.

Size
====

``ENTRIES`` sets the entries of each tile. It is a multiple of 8 from 48 to 64, and
the entry index stays 6 bits wide. The SRAMs are sized for 64 entries a tile, and the
throughput does not depend on ``ENTRIES``.

``ENTRIES`` is planned at 64 and fixed from the first synthesis before the outline is
frozen. It stays 64 if a tile of 64 entries places at or under the estimate of 26,000
cells. Otherwise the value whose placed tile is nearest that estimate is taken. The
register ``ENTRIES`` reports it. An entry number at or above ``ENTRIES`` ignores
writes, reads 0 and never matches, so software places no route there.

The requirements estimate the slice at about 218,000 placed cells, about 26,000 in
each tile and 10,000 for the top's own logic. Run S01 placed far fewer at
``ENTRIES`` = 64, the largest value, so ``ENTRIES`` stays 64. The counts below are
the placed cells of the two sign-off reports, standard cells without taps and fill.
They leave out the four SRAMs, and the top's count leaves out the tiles.

.. list-table:: Placed cells at ENTRIES = 64
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Estimate
     - Placed (run S01)
   * - each tile
     - 26,000
     - 16,694
   * - eight tiles
     - 208,000
     - 133,552
   * - top's own logic
     - 10,000
     - 11,194
   * - slice
     - 218,000
     - 144,746

The tile is smaller than the estimate because its flops are the bulk and the logic
beside them is small. After synthesis the tile has 14,542 cells, and its 4,940 flops
take 55% of the 2,602 um2 of cell area. Of the flops, 4,160 hold the entries' values,
masks and valid bits and 512 the match bits. The compare of one entry in one stage
maps to a few complex gates per nibble, and the netlist holds 1,835 ``OA332`` and
1,813 ``NOR2`` cells, about seven for each of the 512 entry stages. The flops are
loaded through 265 clock gates instead of a multiplexer per flop. The routed tile
has 2,152 cells more than the synthesized one, among them 655 hold buffers. The top's
own logic is over its estimate. The routed top has 6,192 cells more than the 5,002
standard cells of its synthesis, among them 832 hold buffers, the clock tree and
repair buffers.

The slice is therefore planned at about 16,700 placed cells a tile, 11,200 for the
top's own logic and 145,000 in all.

Speed grade 1.25 GHz
====================

Release 1.2 adds a speed grade at 1.25 GHz beside release 1.1 at 1.125 GHz. The grade
has the function of release 1.1, the same ports, pins, outline and bump map, and
differs only in the core clock, 0.800 ns in ``func``. Every other clock, mode,
uncertainty, derate, port delay, layer rule, skew limit, SLVT limit, scan rule and IR
limit is as at 1.125 GHz. Its levels are ``lpm_tile_1250`` (module ``lpm_tile``) and
``castlebar_lpm_1250`` (module ``castlebar_lpm``, eight ``lpm_tile_1250``), each with a
configuration of its own. Both are synthesized and laid out again from release 1.1's
RTL, and the 17-cycle latency is unchanged.

Timed at 800 ps, release 1.1's routed levels miss setup at SS by 28.5 ps in the tile
and 31.8 ps in the top (run G01). Every failing path is cell delay. The tile's outputs
take 195 ps against the 153 ps left to them, and the tile's read-back mux, the top's
counter loop and its SEC-DED cone were mapped for 889 ps. Hold and the FF corner pass.

Port budgets at 800 ps
----------------------

The external delays stay as the specification gives them in nanoseconds, so the part
left inside each level shrinks by 89 ps.

.. list-table:: Port budgets of the grade
   :header-rows: 1
   :widths: 14 22 20 44

   * - Level
     - Ports
     - External delay
     - Left inside, after 27 ps uncertainty
   * - top
     - ``key_*`` in
     - 0.355 ns
     - 0.418 ns from the west pins to the K0 registers
   * - top
     - ``res_*`` out (10 fF)
     - 0.400 ns
     - 0.373 ns from the K17 clock to the east pins
   * - top
     - ``rp_*`` and ``scan_*``
     - as at 1.125 GHz
     - as at 1.125 GHz
   * - tile
     - every input
     - 0.45 ns
     - 0.323 ns to the edge register
   * - tile
     - every output
     - 0.62 ns
     - 0.153 ns from the output flop's clock

The tile's output budget cannot shrink. The top's part of the longest path across the
tile edge, from a tile's ``hit_index`` through the eight-way select to the K13
register, measured 577 ps in G01 on release 1.1's layout (524.5 ps of cells, 22.0 ps
of wire and a setup time of 30.5 ps), above the estimate of 0.43 to 0.50 ns in section
"Port budgets". The 620 ps budget leaves 43 ps of that for the offset between the
levels' mean arrivals and the spread of the launching and capturing port registers.
That is less than the 100 ps that the skew limits would allow together, so this path is
judged by measurement at both corners, in the top's sign-off through the tile's views
and in the flat timing of the slice, not by the sum of the limits. In G02 it passes
with over 160 ps at the top and 129.5 ps in the flat timing at SS.

The tile keeps 153 ps from the mean register arrival. In G01 the output flop's clock
arrived 17.8 ps before the mean, and the stage took 195.6 ps (70.4 ps from clock to
``QN`` and 125.1 ps for an inverter and an RVT ``BUFx3`` into 35 fF), which missed by
28.5 ps. The 35 fF is the load that the constraints put on every output, for about
200 um of wire and the spine register's input. In G02 the repair built the stage from
an SLVT ``INVx3`` and an SLVT ``BUFx12f``: 65.0 ps to ``QN``, 50.4 ps of cells and
3.5 ps of wire at SS on sign-off's parasitics with the derates applied, 118.9 ps in
all. With the flop's clock 4.4 ps after the mean, the outputs pass with 25.8 ps. A
launching flop at the 30 ps limit would leave 0.2 ps. ``scan_out`` is timed
in ``func`` with the same budget and passes with 25.8 ps as well.

The input budget stays at 0.45 ns. The tile keeps 323 ps for a wire of a few microns
and the setup of its edge register, which need well under 100 ps. In G02 the tile's
input paths pass with over 160 ps.

Pins
----

The grade is a drop-in for release 1.1, so its top keeps 1.1's ports, signal pin
positions, layers and order, outline and bumps. The layout flow placed the top's pins
itself until release 1.1, and its place stage places them a second time before global
placement, which moved 211 of 248 pins between 1.0 and 1.0.1. The grade's pins come
from a committed pin table, ``flow/castlebar_lpm_1250/pin_table.tsv``, which
``scripts/pins/pin_table.py`` writes from 1.1's routed top. The grade's floorplan puts
every signal pin where the table gives it, after the grid is built and again before
global placement, and stops if a port and a row do not match one to one. The table
holds signal pins only, and the supply pins come from the bump script as before.
Sign-off's ``frozen`` check compares the grade's ports, pins, pin order and outline
with 1.1's routed top, and the grade's layout check compares its routed pins with the
table. Releases 1.0.1 and 1.1 are built as before.

Threshold voltages
------------------

Synthesis and repair choose among LVT, RVT and SLVT cells by slack. SLVT goes to the
failing classes of G01: the tile's output stages (two cells on each of 42 outputs), the
deepest cones of the read-back mux, the counter loop and SEC-DED, and some clock
buffers of both levels, where the tree builder picks it to shorten insertion. The
limit is 28% of the cells at each level, measured on the routed netlist. In G02 the
routed tile has 1,118 SLVT cells of 16,985 (6.58%, limit 4,755), and the top 11.24% of
10,711 (limit 2,999). At 1.125 GHz the routed levels had 0.1% and 5.9%.

At TT an SLVT ``INVx1`` leaks 5.06 nW against 0.49 nW for LVT and 0.05 nW for RVT (the
kit's Liberty). The tile's sign-off power in G02 has 27.4 uW of leakage in 7.211 mW,
0.4%. The leakage is therefore not a limit on the share. Even at the 28% limit and
50 nW a cell, a tile would leak about 240 uW more, 3% of its virus power.

Clock tree and hold
-------------------

The tree targets are unchanged: at most 80 ps of skew in a tile and 100 ps across the
slice, tile register arrivals within 40 ps of the top's, and port registers within
30 ps of their level's mean. The top keeps its tree builder bounded to 40 ps of skew
(``-max_skew 40``). The tree builder mixes LVT, RVT and SLVT buffers in both levels,
and the delays of the three scale differently from SS to FF, so the offset is measured
at both corners. In G02 the worst tile offset is +13.6 ps at SS and +15.6 ps at FF, the
tile's skew 26.8 ps and the slice's 41.0 ps in the flat timing.

Hold does not depend on the period, but SLVT data cells are faster at FF, so hold is
judged at FF on the routed levels and flat. Hold inside a tile read 4 to 6 ps worse in
the flat timing of release 1.0.1 than alone, so the tile's repair keeps its 10 ps
margin and the top's its 5 ps, and the flat timing of the slice judges hold across the
tile edge at FF. In G02 the tile holds +6.1 ps, the top +5.4 ps, and the flat slice
+3.9 ps from the register port input ``rp_wdata[0]`` and +7.6 ps between registers. The routed tile, hold buffers
included, fills 51.03% of its core, below the 52% target.

Scan
----

Scan is built as at 1.125 GHz. The flops are swapped after the floorplan and stitched
by location after global placement, and the chains are reordered by clock leaf after
the clock tree, into 18 chains of at most 3,000 flops. Shift runs at 10 ns, so the
grade changes only its hold at FF, which the flat timing judges in ``shift``. The scan
shift simulation runs on the grade's routed netlists.

Power and IR drop
-----------------

Dynamic power scales with the clock, by 0.889 / 0.800 = 1.111. The SRAMs' figures in
the locked limits scale the same way: 4.45 mW a ``fakeram_256x64`` at one read a cycle
and 6.67 mW a ``fakeregfile_128x64`` read and written every cycle. The top's sign-off
gives each of the four SRAMs these figures, and the flat IR and the virus account take
the same figures at the access rates that the virus run measures. The estimate below
scales the virus account of run S04 (release 1.1), with the same netlists. The grade is
synthesized again and has more SLVT and larger output drivers, so the estimate is a
guide only. G02 measured the tile at 7.211 mW, below the 7.38 mW of the estimate. The
closing run's virus account replaces these figures.

.. list-table:: Virus power, estimated from S04 (mW)
   :header-rows: 1
   :widths: 40 30 30

   * - Part
     - 1.125 GHz (S04)
     - 1.25 GHz
   * - each tile
     - 6.640
     - 7.38
   * - eight tiles
     - 53.12
     - 59.02
   * - top's own cells
     - 4.387
     - 4.87
   * - SRAMs, by the virus run's access rates
     - 9.99
     - 11.10
   * - slice
     - 67.49
     - 75.0
   * - slice at 1.2 times
     - 80.99
     - 90.0

Static drop is linear in current, so each drop scales with the power that feeds it.

.. list-table:: IR drop at 1.2 times the virus power, estimated from S04
   :header-rows: 1
   :widths: 40 20 20 20

   * - Analysis
     - 1.125 GHz
     - 1.25 GHz
     - Limit
   * - flat, worse bank, VDD
     - 0.644%
     - 0.72%
     - 3%
   * - flat, worse bank, VSS
     - 0.618%
     - 0.69%
     - 3%
   * - tile alone, worst alignment, VDD
     - 0.660%
     - 0.73%
     - 3%
   * - tile alone, worst alignment, VSS
     - 0.633%
     - 0.70%
     - 3%

Sign-off's shares of 2.5% at 1.0 times become about 0.26% for the tile against its
1.0% and about 1.21% for the top against its 1.5%, from 0.233% and 1.087% at
1.125 GHz. The top's share is the closest, at 81% of its limit.

The SRAMs are the densest sources. A ``fakeregfile_128x64`` at 6.67 mW over its
281 um2 gives about 24 W/mm2, against 21 W/mm2 at 1.125 GHz, and the flat analysis
loads each bank in turn as before.

The virus run must stay the highest of every run's busiest windows at each level. The
grade's design descriptions give the bench clock 0.8 ns, so every run, the virus
window included, is simulated and its windows are taken at the grade's clock (in G02
the tile's virus window ran from 4,698.4 to 6,283.6 ns). The clock scales every run
alike, so the margins of S04 (tile 2.73 times, top 1.09 times, slice 2.13 times) are
expected to hold to first order. The top's margin is the thin one, and the power
windows check measures it on the grade's netlists. If another run's window exceeded
the virus run at a level, the locked bench could not be changed. The miss would stand
in ``signoff/pending`` with its figure and be listed as a weakness of the bench.

RTL
---

The latency stays at 17 cycles, which the locked bench expects, so the grade can
change the RTL only within the same cycles. A change would go in as a patch in the
grade's own folder, keep every port's cycle behaviour, and be proven by the
equivalence checker, with a retimed register listed in the configuration. G02 closed
every class in the layout, so the grade has no RTL change.

Power recovery at 1.125 GHz
===========================

Release 1.3 is release 1.1's slice with its power recovered. Its levels are
``lpm_tile_lp`` (module ``lpm_tile``) and ``castlebar_lpm_lp`` (module
``castlebar_lpm``, eight ``lpm_tile_lp``). Both are laid out again from release 1.1's
RTL at 889 ps, with 1.1's clocks, modes, port budgets, uncertainty, derates, outline,
layers, bumps, IR shares, skew and SLVT limits, and the 17-cycle latency. The top is a
drop-in for 1.1. Its signal pins come from the committed pin table
``flow/castlebar_lpm_lp/pin_table.tsv``, written from 1.1's routed top as for the
speed grade, and sign-off's ``frozen`` check compares its ports, pins, pin order and
outline with 1.1's routed top. The tile keeps its outline, pins, layers and 52%
utilization. The grid is not thinned.

The goals stand in the levels' locked limits, on the sign-off command's ``power_mw`` at
TT over the virus window that the bench prints. A tile may draw at most 6.00 mW
(release 1.1: 6.640 mW) and the top at most 91.0 mW (96.156 mW). The top's figure
counts the eight tiles, the top's own cells (4.387 mW) and the four SRAMs at their
Liberty clock power and the specification's figure (38.651 mW together), so with the
SRAMs fixed the tiles and the top's cells must fall from 57.51 to 52.35 mW. Eight tiles
at 6.00 mW leave 4.35 mW for the top's cells, 0.8% under 1.1's.

Account of release 1.1
----------------------

Run L01 groups sign-off's per-instance power of 1.1's routed tile (S05) by function and
splits each group's switching power between wire and pin capacitance.

.. list-table:: Tile power in the virus window, release 1.1 (run L01, mW)
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Group
     - Total
     - Internal
     - Switching
     - Wire fF
     - Pin fF
   * - clock root, up to the clock gates
     - 0.673
     - 0.210
     - 0.463
     - 147
     - 693
   * - clock gates
     - 0.151
     - 0.151
     - 0
     - 0
     - 0
   * - gated clock branches
     - 0.494
     - 0.168
     - 0.325
     - 208
     - 383
   * - flop clock pins
     - 1.006
     - 1.006
     - 0
     - 0
     - 0
   * - registers, data side
     - 0.292
     - 0.241
     - 0.049
     - 44
     - 134
   * - compare logic
     - 1.959
     - 1.572
     - 0.387
     - 292
     - 1,113
   * - key isolation gates
     - 1.037
     - 0.471
     - 0.566
     - 158
     - 1,899
   * - key distribution
     - 0.794
     - 0.074
     - 0.720
     - 552
     - 2,063
   * - hold buffers
     - 0.151
     - 0.120
     - 0.031
     - 17
     - 95
   * - repair buffers
     - 0.051
     - 0.025
     - 0.026
     - 6
     - 87
   * - other
     - 0.030
     - 0.011
     - 0.020
     - 12
     - 60
   * - tile
     - 6.640
     - 4.050
     - 2.588
     -
     -

Three quarters of the tile's power is in two places. The compare path (key
distribution, isolation gates and compare logic) takes 3.79 mW, 57%, and the clock
network with the flops' clock pins 2.32 mW, 35%. In the virus run every entry has a
mask of 0, so every entry matches at every stage while the key toggles each bit every
cycle. The isolation gates pass the key to the compare whenever the entry is still
matching, and every XOR of every entry switches, although a masked bit's result is
always a match. Of the clock's share, 1.0 mW is the clock pins of the match, key and
result flops, which toggle every cycle, and 0.58 pF of the root's 0.84 pF is the clock
pins of the 265 clock gates, which every cycle sees whether it passes the clock or not.
Hold and repair buffers take 0.20 mW, 3%.

Correlation of the router's timing
----------------------------------

Run L02 found why the router's session reads the tile's outputs 26 to 40 ps worse than
sign-off. Both choose a reference register near the mean clock arrival, but sign-off
takes its late arrival for setup and its early one for hold, while the router takes the
early arrival for setup, with credit for the clock path that the reference shares with
the launching register. The difference is the reference register's early-to-late
spread (42.8 ps at SS) less that credit, so repair upsized the output paths for up to
30 ps that sign-off does not ask. In the new tile's flow the output budgets are given to
the router as plain delays against the clock edge, with the reference register's
arrival taken off as sign-off takes it: the late arrival at SS for setup and the early
one at FF for hold, after the tree and again in the ECO stage, where each corner has a
mode of its own. The constraints themselves are unchanged, and sign-off reads the same
budgets. Input budgets read alike in both timers (within 1 ps in L02) and are left as
the constraints give them. After its repair the ECO stage times the layout one corner
and one mode a session on sign-off's parasitics, which gives sign-off's figures, and
fails, leaving no database, if any of them is negative. Releases 1.0.1, 1.1 and 1.2 keep
their stages as released.

Levers and budget
-----------------

Each lever is judged on the project's estimate of the virus run (``make power-runs`` on
the tile's placement, grouped as in L01) after global route, so that the hold buffers
that a clock change costs are counted with it, and is recorded with its gain.

#. Correlation. The output paths are repaired against sign-off's budgets, so fewer
   cells are upsized on the encoder and read-back outputs.
#. Downsizing on paths with slack. After the repair that follows the tree, cells and
   buffers on paths with slack beyond the flow's 10 ps margin are made smaller, while
   setup and hold keep their margins.
#. Clock tree. The tree's leaves aim at a 37.5 ps slew at the registers and drive 8 to
   20 pins each, so the tile has 558 clock buffers, 423 of them leaves. A slew aim of
   60 ps lets a leaf drive about twice the load, which takes out leaf buffers and their
   wire. The tree stays bounded to 40 ps of skew, against 28.7 ps in 1.1.
#. Hold buffers. The tile's repair keeps its 10 ps hold margin, for the 4 to 6 ps by
   which the slice's flat timing reads hold inside a tile worse, since the flat hold of
   release 1.1 is 9.1 ps. Two thirds of the hold buffers' power (0.106 mW) is on the
   port inputs, whose budgets the router reads as sign-off does. This group is therefore
   expected to move only with the tree.
#. Key distribution. Each key bit drives 64 isolation gates across the entry array,
   over 552 fF of wire. Its pins (2,063 fF) are fixed by the compare, so only the wire
   and the buffers' sizes can fall.
#. RTL. The account shows clock switching that the function does not need. The 192
   clock gates of the entry store (value, mask and valid of each entry) are clocked every
   cycle, although their enables are all low except in a cycle with an update write or
   a reset. Their clock pins are 436 fF of the root's 693 fF, and the gates themselves
   take 0.074 mW. A clock gate ahead of them, enabled by ``update_write`` or ``reset``,
   lets the store's gates see the clock only in those cycles. Every store enable implies
   that gate's enable, so no register loads differently. In ``shift`` both levels pass
   the clock. The patch stands on a copy of release 1.1's patched RTL, and its saving
   holds in every run in proportion to its share of cycles without an update.

A second RTL lever was considered and is not taken. Giving each isolation gate the
entry's mask bit as a third input would keep a masked bit's compare still, and would
remove most of the compare and isolation power of the virus run, whose entries are all
fully masked. An entry table with full masks and keys that alternate between a matching
and a missing value keeps that switching, so such a workload would draw about 1.6 times
the patched virus run, and the virus run would no longer bound the slice's power, which
the IR analyses at 1.2 times rely on.

.. list-table:: Budget of the tile in the virus window (mW)
   :header-rows: 1
   :widths: 34 12 14 14 26

   * - Group
     - 1.1
     - Layout levers
     - With the RTL lever
     - Lever
   * - clock root and clock gates
     - 0.824
     - 0.76
     - 0.45
     - clock tree; RTL
   * - gated clock branches
     - 0.494
     - 0.40
     - 0.40
     - clock tree
   * - flop clock pins
     - 1.006
     - 1.00
     - 1.00
     - none
   * - registers, data side
     - 0.292
     - 0.29
     - 0.29
     - none
   * - compare logic
     - 1.959
     - 1.90
     - 1.90
     - downsizing
   * - key isolation gates
     - 1.037
     - 1.00
     - 1.00
     - downsizing
   * - key distribution
     - 0.794
     - 0.72
     - 0.72
     - downsizing, placement
   * - hold and repair buffers
     - 0.202
     - 0.19
     - 0.19
     - correlation, downsizing
   * - other
     - 0.030
     - 0.03
     - 0.03
     -
   * - tile
     - 6.640
     - 6.29
     - 5.98
     - goal 6.00

The first attempt takes the layout levers together, and is expected near 6.29 mW, short
of the goal. The second adds the RTL lever to the first attempt's layout settings, and
is expected near 5.98 mW, which meets the goal with little to spare. A third attempt,
if needed, goes to the largest group that still has a lever by then. Eight tiles at
5.98 mW and the top's own cells at 1.1's 4.387 mW give 8 x 5.98 + 4.387 + 38.651 =
90.88 mW at the top, under the goal of 91.0. The top is
laid out again from release 1.1's RTL with 1.1's flow and pin table, and its own cells
are budgeted at 1.1's 4.387 mW (clock network 1.168 mW, other cells 3.219 mW), so the
tiles carry the top's goal.

Costs
-----

* Timing. Downsizing spends slack down to the flow's 10 ps margin. The tile's output
  stage then feeds the top's eight-way select with less slack than in 1.1, where the
  router's reading kept about 30 ps more in the tile. That path is judged where it is
  whole, in the top's sign-off through the tile's views and in the slice's flat timing
  at SS and FF, on every run that is taken to routing.
* Skew and offset. The tile's tree stays bounded to 40 ps, so a tile register is at
  most 40 ps from another. The port registers stay within 30 ps of the tile's mean,
  which sign-off checks, and the slice's 100 ps is measured in the flat timing at both
  corners.
* Hold. The margins stay at 10 ps in the tile and 5 ps at the top. The clock lever is
  judged after hold repair, with the hold buffers that it adds. The new gate ahead of
  the store's gates delays their clock, so hold is checked at their enables as well.
* IR. The drop falls with the power. The flat and per-tile analyses keep 1.1's method
  and the specification's 1.2 times the virus power.
* SLVT. Downsizing does not choose lower thresholds. The limit of 28% is checked on
  the routed netlists.
* Virus margin. The levers lower every run alike, apart from the RTL lever, which
  saves less in runs with many update writes, and those runs are far below the virus
  run (1.1's margins: tile 2.68 times, top's own cells 1.09, slice 2.09). The top's own
  cells keep 1.1's flow, so their margin over ``test=reg_reset`` is measured by the
  power windows check rather than expected to move.
* Area. Smaller cells and fewer buffers lower the tile's utilization from 1.1's 51.4%.
  The tile keeps its outline, and the utilization is reported against the 52% target.
* Function. The new clock gate changes no register's loading, the equivalence checker
  proves the final tile netlist equal to the patched RTL, and the locked bench decides.

As built
--------

The first attempt, the layout levers alone, recovered 0.02 mW of the tile's estimate
at global route (run L04). Its clock settings and the correlation stay. The downsizing
call after the tree changed no cell. The second attempt took the RTL lever and two
choices of cells that the account showed (run L05). The compare XORs take the kit's
``XOR2x1``, whose inputs carry 0.6 fF more than ``XOR2x2`` but which draws about a
third less internal energy a transition, and hold repair may use the kit's delay cells
``HB1xp67`` to ``HB4xp67``, which the platform bars with the other fractional-drive
cells. The patched RTL left one path short at the floorplan, so the floorplan's own
repair resized the isolation gates to ``NOR2xp67``, whose smaller input pins lower the
key distribution. That repair runs before any stage bars a cell, as it did in every
released level.

.. list-table:: Tile power in the virus window, signed off (mW)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - 1.1 (L01)
     - 1.3 (L05)
     - Budget
   * - clock root and clock gates
     - 0.824
     - 0.418
     - 0.45
   * - gated clock branches
     - 0.494
     - 0.458
     - 0.40
   * - flop clock pins
     - 1.006
     - 1.003
     - 1.00
   * - registers, data side
     - 0.292
     - 0.275
     - 0.29
   * - compare logic
     - 1.959
     - 1.445
     - 1.90
   * - key isolation gates
     - 1.037
     - 1.253
     - 1.00
   * - key distribution
     - 0.794
     - 0.629
     - 0.72
   * - hold and repair buffers
     - 0.202
     - 0.071
     - 0.19
   * - other
     - 0.030
     - 0.025
     - 0.03
   * - tile
     - 6.640
     - 5.578
     - 5.98

The tile signs off at 5.578 mW against its goal of 6.00 mW, and the top at 87.60 mW
against 91.0 mW, with its own cells at 4.325 mW. The tile's tree under the store's
gate is deeper, so the tile's mean clock insertion grew by 41 ps at SS, and the top's
tree leaves the worst tile 39.4 ps after the top's registers at SS, against the 40 ps
allowed between the levels.

Derivative of 384 entries
=========================

Release 1.4 is a derivative for a lower-cost forwarding pipeline. It holds 48 entries
a tile, 384 in the slice, at 1.125 GHz. Its levels are ``lpm_tile_48`` (module
``lpm_tile`` with ``ENTRIES`` = 48) and ``castlebar_lpm_48`` (module ``castlebar_lpm``,
eight ``lpm_tile_48`` instances ``u_tile0`` to ``u_tile7``), each with separate
locked limits. The function is release 1.3's with ``ENTRIES`` = 48. The clocks, modes,
port budgets, uncertainty, derates, layer rules, IR rules and shares, skew limits and
SLVT limits are those of release 1.3.

The four SRAMs are kept, since they are sized for 64 entries a tile. The 9-bit index
stays ``{tile, entry}``, and the next-hop and counter addresses and the register map
are unchanged. Entries 48 to 63 of each tile have no flops. They ignore writes, read 0
and never match, and the ``ENTRIES`` register reads 48. The derivative is port- and
function-compatible with releases 1.1 and 1.3, but not footprint-compatible.

The RTL is a patch on release 1.3's patched copy of the sources, applied by
``make d48-source``.

Tile outline
------------

The tile follows the outline rule of section "Floorplan" from its own synthesis, 1.25
to 1 and 52% after routing. Release 1.3's tile grew from 2,601.2 um2 after synthesis
to 3,260 um2 of cells and taps after routing (1.253 times, counting the scan flops,
the clock tree, repair and taps together). The same growth brings the 48-entry
netlist to about 2,468 um2, and at 52% that needs a core of 4,746 um2. Inside margins
of 1.08 um such a core is 61.4 um tall, which rounds up to 228 rows of 0.27 um.

.. list-table:: Outline of lpm_tile_48
   :header-rows: 1
   :widths: 36 34 30

   * - Figure
     - Derived
     - Routed (run D01)
   * - cells
     - 10,923 after synthesis
     - 12,715
   * - registers
     - 3,764
     - 3,764
   * - cell area
     - 1,969.2 um2 after synthesis
     - 2,447 um2
   * - cells and taps after routing
     - 2,468 um2 (1.253 times)
     - 51.79% of the core
   * - core
     - 4,746 um2 at 52%, 61.4 um tall
     - 228 rows, 61.56 um tall
   * - die
     - 79.65 x 63.72 um, 5,075.3 um2
     - as derived
   * - utilization after placement
     -
     - 49.5%
   * - SLVT cells
     -
     - 0.17%

The die is close to the plan's estimate of about 80 x 64 um and under the locked
ceiling of 5,500 um2. That ceiling would pass a larger tile as well, so the 52% is held
by the project's layout check in the bands of ``lpm_tile``: 36% to 50% after placement
and 50% to 54% after routing.

Top floorplan
-------------

The die is 350 x 200 um, 7 x 4 whole bump sites, the smallest whole-pitch die that
holds two rows of four tiles over a spine of at least 46 um. Its area is locked at
exactly 70,000 um2. The core is ``0 1.08 350 200``.

A 63.72 um tile cannot hold whole bump squares of two bump rows, so the tile rows stand
against the bump lattice (``TILE_ROWS = lattice``) and not against the die's edges. The
lower row's north edge lies on the row of bump centres below the spine (y = 75 um), and
the upper row is mirrored about the die's middle, with its south edge at y = 125 um.
The lower row (``u_tile4`` to ``u_tile7``, placed MX) stands at y = 11.28 um and the
upper row (``u_tile0`` to ``u_tile3``, placed R0) at y = 125.0 um. Under each bump
column that it spans, a tile then holds the whole outer square and 10 um of the
spine-side square, which belongs to the other rail. The spine between the rows is
50 um, where the 42 um next-hop SRAMs need at least 46 um.

Case D2 of the design review suggests spine edges at 75 and 121 um, a 46 um spine. A
63.72 um upper row at 121 um reaches only 184.72 um, 0.28 um short of its outer square.
The mirrored rule gives both rows the same alignment and a whole outer square.

The tile columns stand at x = 11.232, 93.744, 176.256 and 258.768 um, 82.512 um apart,
with channels of 2.862 um. A next-hop bank stands across a channel between the pin
fields of two tiles and needs its 16.72 um and a halo of 1.08 um at each side. The
least channel of 2.16 um would give channels of 2.43 um on the 0.432 um macro grid,
and the 48-entry tile's pin-free ends (8.93 um at the west and 7.43 um at the east)
would then leave 18.79 um for the bank's 18.88 um. The channel is therefore widened by
one grid step.

.. list-table:: SRAM placement in castlebar_lpm_48
   :header-rows: 1
   :widths: 24 30 16 30

   * - Instance
     - Macro
     - Orientation
     - Lower-left corner (um)
   * - ``u_nh_ram0``
     - ``fakeram_256x64``
     - MY
     - (167.184, 79.920)
   * - ``u_nh_ram1``
     - ``fakeram_256x64``
     - R0
     - (249.696, 79.920)
   * - ``u_cnt_ram0``
     - ``fakeregfile_128x64``
     - R0
     - (279.936, 84.240)
   * - ``u_cnt_ram1``
     - ``fakeregfile_128x64``
     - R0
     - (304.560, 84.240)

Rows stand only in the spine. The macro placement removes the rows of the strips below
and above the tile rows and beside them, so no cell of the top lands off the grid. The
spine's rows cover 14,228 um2, and the top's own cells fill 10.7% of them after
routing.

The spine leaves 3.84 um of rows under each next-hop bank and 2 um over it. The spine's
M6 pairs nearest to a bank fall within the 1.08 um halo of the bank's grid, so the
bank's grid keeps its halo at the sides only (``NEXT_HOP_GRID_HALO``), and those pairs
feed the rows beside the bank. With the halo all round, the grid builder fed those
rows through straps of its own down the tile channels and across the lower tiles'
reserved M6 bands (run D03).

Pins
----

The derivative's ports, sides and layers are those of ``castlebar_lpm``, and their
positions are re-derived for the new outline. In the first layout run the flow's
pin placement (``flow/scripts/top_pins.tcl``, with the sides, layers and regions of
``castlebar_lpm``) placed them, and ``scripts/pins/pin_table.py`` wrote the routed
pins to ``flow/castlebar_lpm_48/pin_table.tsv``, 248 signal pins. Each later build
places the pins from that table (``flow/scripts/top_pins_table.tcl``), and the layout
check compares the routed pins with it.

.. list-table:: Pin sides of castlebar_lpm_48
   :header-rows: 1
   :widths: 50 30 20

   * - Pins
     - Edge
     - Layer
   * - ``key_*``, ``clk``, ``rst_n``
     - west, along the spine
     - M4
   * - ``res_*``
     - east, along the spine
     - M4
   * - ``rp_*``, ``reg_clk``, ``reg_rst_n``, ``scan_*``
     - south
     - M5

The south pins are reached over the lower tiles on M7, as in ``castlebar_lpm``.

Bumps and IR drop
-----------------

The bumps keep the checkerboard of section "Power grid and IR drop", centred at
(25 + 50 i, 25 + 50 j) um for i = 0 to 6 and j = 0 to 3, with VDD where i + j is even.
The die has 14 VDD and 14 VSS bumps. The bump sources of the sign-off configuration are
written by ``scripts/ir/bump_sources.py --die 350 200``. A tile's feed area on a rail
is the overlap of its footprint with the 20 um squares of that rail's bumps.

.. list-table:: Tile alignments and feed areas
   :header-rows: 1
   :widths: 12 20 10 24 10 24

   * - Tile
     - Origin (um)
     - VDD (um2)
     - VDD squares (i, j)
     - VSS (um2)
     - VSS squares (i, j)
   * - ``u_tile0``
     - (11.232, 125.0)
     - 600
     - (0, 2) 20 x 10, (1, 3) 20 x 20
     - 600
     - (0, 3) 20 x 20, (1, 2) 20 x 10
   * - ``u_tile1``
     - (93.744, 125.0)
     - 368
     - (2, 2) 20 x 10, (3, 3) 8.4 x 20
     - 484
     - (2, 3) 20 x 20, (3, 2) 8.4 x 10
   * - ``u_tile2``
     - (176.256, 125.0)
     - 375
     - (3, 3) 8.7 x 20, (4, 2) 20 x 10
     - 487
     - (3, 2) 8.7 x 10, (4, 3) 20 x 20
   * - ``u_tile3``
     - (258.768, 125.0)
     - 600
     - (5, 3) 20 x 20, (6, 2) 20 x 10
     - 600
     - (5, 2) 20 x 10, (6, 3) 20 x 20
   * - ``u_tile4``
     - (11.232, 11.28)
     - 600
     - (0, 0) 20 x 20, (1, 1) 20 x 10
     - 600
     - (0, 1) 20 x 10, (1, 0) 20 x 20
   * - ``u_tile5``
     - (93.744, 11.28)
     - 484
     - (2, 0) 20 x 20, (3, 1) 8.4 x 10
     - 368
     - (2, 1) 20 x 10, (3, 0) 8.4 x 20
   * - ``u_tile6``
     - (176.256, 11.28)
     - 487
     - (3, 1) 8.7 x 10, (4, 0) 20 x 20
     - 375
     - (3, 0) 8.7 x 20, (4, 1) 20 x 10
   * - ``u_tile7``
     - (258.768, 11.28)
     - 600
     - (5, 1) 20 x 10, (6, 0) 20 x 20
     - 600
     - (5, 0) 20 x 20, (6, 1) 20 x 10

The worst alignments are ``u_tile1`` for VDD and ``u_tile5`` for VSS, each with
368 um2. The tile-alone IR analysis covers all eight placements and reports the worst.
At the first floorplan it stopped on the grid builder's straps over the lower tiles
(run D03, below). At the fixed floorplan its worst is 0.554% on VDD in ``u_tile6`` and
0.504% on VSS in ``u_tile2`` at 1.2 times the virus power (run D04), so the least feed
area does not decide the drop.

Size and power
--------------

.. list-table:: Placed cells of the derivative
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Planned
     - First routed
   * - each tile
     - 13,000 (77% of 16,700)
     - 12,715 (run D01)
   * - eight tiles
     - 104,000
     - 101,720
   * - top's own logic
     - 11,400
     - 10,763, of them 924 hold buffers
   * - slice
     - 115,400
     - 112,483

The first tile sign-off run reads 4.670 mW at TT over the virus window, against
5.578 mW for release 1.3's tile. The SRAMs' load for IR is unchanged at 4 mW a
``fakeram_256x64`` access per cycle and 3 mW a ``fakeregfile_128x64`` access per
cycle. The virus run reads ``u_nh_ram0`` and reads and writes ``u_cnt_ram0`` in every
cycle. The estimate below was made before the top's layout. The virus account of the
routed slice read 51.691 mW, with the top's own cells at 4.348 mW (run D04's build).

.. list-table:: Virus power of the slice, estimated (mW)
   :header-rows: 1
   :widths: 40 20 40

   * - Part
     - Power
     - Basis
   * - each tile
     - 4.670
     - first tile sign-off run
   * - eight tiles
     - 37.4
     - 8 x 4.670
   * - top's own cells
     - 4.3
     - release 1.3's top
   * - SRAMs
     - 10
     - ``u_nh_ram0`` 4, ``u_cnt_ram0`` 6
   * - slice
     - about 52
     - estimate

Flow
----

The flow is release 1.3's with its levers: the output budgets read as sign-off reads
them, ``XOR2x1`` in the compare, delay cells for hold and the clock-leaf target. Two
faults of release 1.3 are fixed at their cause.

In release 1.3 the floorplan stage's first repair ran before any stage barred a cell
(section "Power recovery at 1.125 GHz", "As built"). Both derivative levels bar their
cells ahead of that repair (``flow/scripts/bar_cells.tcl`` as ``PRE_FLOORPLAN_TCL``),
so no netlist of either level holds a barred cell. A level's barred cells are its own
``DONT_USE_CELLS``: the tile's list is release 1.3's, which names every fractional-drive
cell but the delay cells ``HB1xp67`` to ``HB4xp67`` that hold repair may use, and the
top's bars every fractional-drive cell. The layout check counts barred cells at every
stage and fails on any.

Release 1.3 left its worst tile 39.4 ps after the top's registers at SS, against the
40 ps allowed between the levels. The derivative keeps the tile's mean register
arrival within 30 ps of the top's at both corners. Each tile's ``clk`` pin hangs on a
separate clock leaf, and in the first layout the tiles stood +17.8 to +37.3 ps after
the top at SS, +35 to +37 ps behind LVT leaves and +18 to +22 ps behind SLVT ones.
After the tree is built each tile leaf therefore takes the SLVT cell of its size,
which has the same footprint (``flow/scripts/top_tile_clock.tcl``). The second layout
read +18.3 to +28.5 ps at SS and -0.7 to +9.9 ps at FF. The tree of the fixed floorplan
(run D04) reads -7.7 to +2.2 ps at SS and -15.8 to -6.3 ps at FF, with a slice skew of
50.4 ps at SS. The offset is judged as the project's target checks judge the 40 ps of
the other configurations: on the flat timing of the routed slice at SS and FF, from the
hand-off views and their extracted parasitics, against 30 ps.

Every clock pin of one SRAM joins the clock leaf chosen for its first pin, since the
SRAM gets one leaf buffer of its own. In the derivative's tree the two pins of a
counter bank first fell on two leaves.

The ECO stage reads its repair margins and barred cells from the level's settings file
alone and not from the files that it includes. The derivative's settings files
therefore state them again.

Testbench inputs at 48 entries
------------------------------

The locked testbench reads ``ENTRIES`` from its register and accepts 48, but five of
its twelve runs failed on the 48-entry RTL through vectors and bench code written for
64 entries (run M03). Release 1.1's vector
generator takes ``--entries``, and at 48 it writes the cases into
``tests/cases/entries_48``. There entry 47 takes the part of entry 63, and each case
writes entries 48 to 63 and checks that they are ignored, read 0 and never match. The
bench's patch
points the vectors at the copy's folder and moves each use of the last entry from
63 to the last entry that ``ENTRIES`` reports (index 495 in place of 511). The copy's
tile bench has ``ENTRIES`` = 48.

The virus run makes all 384 entries valid with a mask of 0, so that every entry matches
through all eight stages. With its set-up it takes 6,153 cycles, against 7,412 at 64
entries.

Held
----

* The virus run is the highest at every level over every run's busiest window.
* Power is reported for every bench run.
* Releases 1.0.1, 1.1, 1.2 and 1.3 are rebuilt unchanged by ``make``. The top's
  geometry is now derived from the die and the tile's abstract, and after that change
  the seven routed DEFs of those releases have the digests of closing run S07.
