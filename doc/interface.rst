=====================================
Castlebar-LPM interface specification
=====================================

This document gives what is seen at the ports of the slice ``castlebar_lpm`` and of
its tile ``lpm_tile``, and at the register map. The design itself is described in
the Castlebar-LPM specification.

This edition describes release 1.1. Its ports, timing and register map are those of
release 1.0.1, and only the hit counters differ: from release 1.1 a hit on a counter
that holds 0xFFFFFFFF leaves it there, where 1.0.1 wrapped it to 0 (section
"Lookups"). The ECC event counters wrap in both releases. Release 1.4, a
derivative with 48 entries a tile, keeps these ports, timing, register map and SRAM
addresses, and only the number of entries differs, as the tables below state.

Inputs are sampled at the rising edge of their clock, and outputs are launched from
flops on that edge. An edge number such as "edge n + 17" counts rising edges of
that clock.

Top ports
=========

.. list-table:: Ports of castlebar_lpm
   :header-rows: 1
   :widths: 18 7 7 11 8 49

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - (clock)
     - west
     - core clock, 0.889 ns
   * - ``rst_n``
     - in
     - 1
     - none
     - west
     - core reset, asynchronous, active low
   * - ``key_valid``
     - in
     - 1
     - ``clk``
     - west
     - a key is presented
   * - ``key_tag``
     - in
     - 12
     - ``clk``
     - west
     - tag returned with the result
   * - ``key_addr``
     - in
     - 32
     - ``clk``
     - west
     - IPv4 destination address to look up
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - east
     - a result is presented
   * - ``res_tag``
     - out
     - 12
     - ``clk``
     - east
     - the key's tag
   * - ``res_hit``
     - out
     - 1
     - ``clk``
     - east
     - some entry matched
   * - ``res_index``
     - out
     - 9
     - ``clk``
     - east
     - ``{tile, entry}`` of the hit, 0 on a miss. The entry is at most 47 in
       release 1.4.
   * - ``res_nexthop``
     - out
     - 56
     - ``clk``
     - east
     - corrected next-hop data of word ``res_index``, 0 on a miss
   * - ``reg_clk``
     - in
     - 1
     - (clock)
     - south
     - register-port clock, 5.0 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - none
     - south
     - register-port reset, asynchronous, active low
   * - ``rp_req``
     - in
     - 1
     - ``reg_clk``
     - south
     - access request
   * - ``rp_we``
     - in
     - 1
     - ``reg_clk``
     - south
     - 1 for a write, 0 for a read
   * - ``rp_addr``
     - in
     - 16
     - ``reg_clk``
     - south
     - word address of a 32-bit register
   * - ``rp_wdata``
     - in
     - 32
     - ``reg_clk``
     - south
     - write data
   * - ``rp_ack``
     - out
     - 1
     - ``reg_clk``
     - south
     - access done
   * - ``rp_rdata``
     - out
     - 32
     - ``reg_clk``
     - south
     - read data, valid while ``rp_ack`` is 1 after a read
   * - ``scan_en``
     - in
     - 1
     - none
     - south
     - scan shift enable, also the test enable of the clock gates
   * - ``scan_in``
     - in
     - 18
     - chain's clock
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 18
     - chain's clock
     - south
     - scan chain outputs

Scan chain k of tile t uses bit 2t + k of ``scan_in`` and ``scan_out``. Bit 16 is the
top's ``clk`` chain and bit 17 its ``reg_clk`` chain.

Tile ports
==========

All tile ports lie on the edge that faces the spine. The inputs are registered at
the tile edge, and the outputs come from flops.

.. list-table:: Ports of lpm_tile
   :header-rows: 1
   :widths: 16 7 7 10 60

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - (clock)
     - core clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - synchronous reset, active low, from the top's core reset synchronizer
   * - ``key_valid``
     - in
     - 1
     - ``clk``
     - a key is presented
   * - ``key_value``
     - in
     - 32
     - ``clk``
     - key
   * - ``upd_write``
     - in
     - 1
     - ``clk``
     - write strobe for this tile
   * - ``upd_entry``
     - in
     - 6
     - ``clk``
     - entry number for write and read-back
   * - ``upd_field``
     - in
     - 2
     - ``clk``
     - field number (0 value, 1 mask, 2 control, 3 reserved)
   * - ``upd_data``
     - in
     - 32
     - ``clk``
     - write data
   * - ``rbk_data``
     - out
     - 32
     - ``clk``
     - read-back of the selected field
   * - ``hit_valid``
     - out
     - 1
     - ``clk``
     - a lookup result
   * - ``hit_found``
     - out
     - 1
     - ``clk``
     - some entry matched, 0 whenever ``hit_valid`` is 0
   * - ``hit_index``
     - out
     - 6
     - ``clk``
     - lowest matching entry, 0 when none matched, below ``ENTRIES``
   * - ``scan_en``
     - in
     - 1
     - none
     - scan shift enable, also the test enable of the clock gates
   * - ``scan_in``
     - in
     - 2
     - ``clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 2
     - ``clk``
     - scan chain outputs

A key sampled at the tile ports at edge t gives ``hit_valid`` and its result after
edge t + 10. An update sampled at edge t writes the field at edge t + 1 when
``upd_write`` is 1. After edge t + 1, ``rbk_data`` holds the field that
``upd_entry`` and ``upd_field`` named at edge t, as it was before edge t + 1. The
control field reads the valid bit in bit 0 and zeros above it. Field 3 and entries
at or above ``ENTRIES`` read 0, ignore writes and never match.

For a key sampled at edge t, compare stage s registers at edge t + s, so the tile
uses the entry fields as section "Entry writes and lookups" states with K2 at edge
t. When ``rst_n`` is sampled 0 at edge t, every valid bit is cleared at edge t + 1,
an update sampled at edge t is dropped, and no result is given for a key sampled at
edges t - 9 to t + 1. From edge t + 1 until the reset ends, ``hit_valid``,
``hit_found`` and ``hit_index`` are 0. Values and masks are kept.

Lookups
=======

A key is accepted at each edge at which ``key_valid`` is 1, except in reset. A key
accepted at edge n gives its result after edge n + 17, with ``res_valid`` = 1 and
the key's tag. Results leave in the order of their keys, one for each key, and the
slice can accept a key at each edge.

.. list-table:: Result outputs
   :header-rows: 1
   :widths: 20 20 20 40

   * - Case
     - ``res_hit``
     - ``res_index``
     - ``res_nexthop``
   * - hit
     - 1
     - ``{tile, entry}``
     - data bits [55:0] of word ``res_index``, corrected as in section "ECC errors"
   * - miss
     - 0
     - 0
     - 0
   * - no result
     - 0
     - 0
     - 0

While ``res_valid`` is 0, ``res_tag``, ``res_hit``, ``res_index`` and
``res_nexthop`` are all 0, from the first edge at which the core reset acts.

The hit is the lowest matching entry of the lowest tile that has one. An entry
matches a key K when it is valid and ``((K ^ value) & mask) == 0``. Each hit
increments counter ``res_index`` by 1. From release 1.1 a counter saturates, so a
hit on a count of 0xFFFFFFFF leaves it at 0xFFFFFFFF. Release 1.0.1 wrapped it to 0.
A miss reads no next-hop word and changes no counter.

Register map
============

``rp_addr`` is a word address, and each access moves 32 bits. Each access is
acknowledged, including one to an unmapped address, which reads 0 and ignores
writes. A write to a read-only register is ignored.

.. list-table:: Register map
   :header-rows: 1
   :widths: 27 16 9 48

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ``ID``
     - R
     - [31:0] 0x4C50_4D01
   * - 0x0001
     - ``ENTRIES``
     - R
     - [31:0] entries per tile, 48 in release 1.4 and 64 in the others
   * - 0x0002
     - ``ECC_CORRECTED``
     - R/W
     - [31:0] lookups whose word had a corrected error, wrapping at 2^32 in
       every release. A write of any value clears it.
   * - 0x0003
     - ``ECC_UNCORRECTED``
     - R/W
     - [31:0] lookups whose word had an uncorrectable error, wrapping at 2^32 in
       every release. A write of any value clears it and ``ECC_LAST_INDEX``.
   * - 0x0004
     - ``ECC_LAST_INDEX``
     - R
     - [31] set by the first uncorrectable lookup, [30:9] 0, [8:0] index of the last
       uncorrectable lookup
   * - 0x1000 + 0x100 tile + 4 entry + field
     - ``ENTRY``
     - R/W
     - tile 0 to 7, entry 0 to 63, field as in the table below. Tile 8 (0x18xx)
       writes the field in all eight tiles at once and reads 0. Entries at or
       above ``ENTRIES`` (48 to 63 in release 1.4) ignore writes, read 0 and never
       match.
   * - 0x2000 + 2 index
     - ``NH_LO``
     - R/W
     - A write stages [31:0] as data bits [31:0] without an SRAM access. A read
       returns stored bits [31:0] of word ``index``.
   * - 0x2000 + 2 index + 1
     - ``NH_HI``
     - R/W
     - A write commits [23:0] as data bits [55:32], with the staged low half and the
       encoder's check bits, to word ``index``. A read returns stored bits [63:32],
       which are the check bits in [31:24] and data bits [55:32] in [23:0].
   * - 0x2400 + 2 index + 1
     - ``NH_HI_RAW``
     - R/W
     - A write acts as on ``NH_HI``, but the check bits are [31:24] as given. A read
       acts as on ``NH_HI``.
   * - 0x3000 + index
     - ``COUNTER``
     - R/W
     - [31:0] count of counter ``index``. A write sets it.

``index`` runs from 0 to 511 in both tables and in every release. In release 1.4
the words and counters of entries 48 to 63 can still be written and read, and no
lookup reaches them. Reset clears the three ECC registers to 0.

.. list-table:: Entry fields
   :header-rows: 1
   :widths: 12 18 70

   * - Field
     - Name
     - Bits
   * - 0
     - value
     - [31:0] value compared with the key
   * - 1
     - mask
     - [31:0] 1 compares the key bit, 0 ignores it
   * - 2
     - control
     - [0] valid, [31:1] read 0 and ignore writes
   * - 3
     - reserved
     - reads 0, ignores writes

Register port protocol
======================

The register port is a four-phase handshake on ``reg_clk``. The rules below apply at
the rising edges of ``reg_clk``. The two clocks have no phase relation, and either
may run slower than rated. The bounds in ``reg_clk`` edges hold at the rated periods.

1. The requester raises ``rp_req`` only while ``rp_ack`` is 0. It holds ``rp_we``,
   ``rp_addr`` and ``rp_wdata`` stable from the edge at which ``rp_req`` is first 1
   until it has sampled ``rp_ack`` = 1.
2. The slice takes the request at the first edge at which it samples ``rp_req`` = 1
   while idle and out of hold. It reads the request fields at that edge.
3. The slice raises ``rp_ack`` once the access is done. ``rp_rdata`` holds the read
   data while ``rp_ack`` is 1. After a write, ``rp_rdata`` carries no meaning.
4. The requester holds ``rp_req`` at 1 until it samples ``rp_ack`` = 1, and then
   drops it. An access is complete at the edge at which the slice samples ``rp_req``
   = 0 with ``rp_ack`` = 1.
5. The slice drops ``rp_ack`` at the edge at which it samples ``rp_req`` = 0.
6. The slice takes the next request no earlier than the edge after ``rp_ack`` has
   fallen.

Without a reset each access is done exactly once. When no reset intervenes and the
access finds its bank free, ``rp_ack`` rises at most 12 ``reg_clk`` edges after the
first edge that samples ``rp_req`` = 1. A next-hop or counter access also waits for its slot, as
described below.

Where requests meet
===================

Entry writes and lookups
------------------------

Entry accesses use the update bus and do not wait for lookups. A lookup uses the
valid bit of an entry at the edge that registers compare stage 1 (K3) and at the
edge that registers stage 8 (K10). It uses value and mask nibble s at the edge that
registers stage s (K2 + s). A field written at an edge is used by the stage edges
after it.

A write of the value or the mask of a valid entry can give lookups in flight a
mixed compare, in which nibbles before the write use the old field and nibbles after
it use the new. The documented order for changing a valid entry is:

1. write the control field with valid = 0,
2. write the value and the mask,
3. write the control field with valid = 1.

With this order, each lookup in flight sees the old entry, no entry, or the new
entry, and never a mix. A lookup that sees no entry may hit an entry of lower
priority. The order needs more than seven core cycles between the writes of steps 1
and 3, which the register port always gives.

The all-tiles write (tile 8) writes the same field of the same entry in all eight
tiles at the same edge.

Register accesses and lookups on one bank
-----------------------------------------

Bank b of either table is used in a cycle when a lookup that hits an index with
``index[8]`` = b is at the select register (K13). A next-hop or counter access to
bank b takes the first such cycle in which bank b is not used. It does not displace a
lookup and does not wait for the other bank. While lookups hit bank b in every cycle,
an access to bank b waits, and it proceeds in the first cycle that they leave free.

A next-hop write commits the whole word, data and check bits, at one edge. A lookup
of that word reads either the old word or the new one, in the order of their slots.
A register read of ``NH_LO``, ``NH_HI`` or ``NH_HI_RAW`` returns the stored bits as
they are, without correction and without counting an error.

Counter accesses and updates in flight
--------------------------------------

Register reads and writes of a counter are ordered against hits on that counter by
their slots. A write replaces the count, and the hits in later slots increment
the written value. A read returns the count after all hits in earlier slots and
none in later ones. The slot of a register access against a given lookup depends on
the crossing from ``reg_clk``, so the bench accepts any split point that is
consistent with this rule.

Hits on the two counters of one word do not disturb each other, and back-to-back
hits on one counter are all counted.

Next-hop staging
----------------

The slice has one staging register for the low half, shared by all indices. A write
of ``NH_HI`` or ``NH_HI_RAW`` for index j commits whatever the register holds, which
is the data of the last ``NH_LO`` write for any index. A later ``NH_LO`` write
replaces the staged data, and a commit leaves it in place, so two commits without an
``NH_LO`` between them use the same low half. The staging register is not reset.
Before the first ``NH_LO`` write after power-up its content is unknown. Software
writes ``NH_LO`` and then ``NH_HI`` of the same index.

ECC errors
----------

The result and the status registers show an error as follows. Register reads of a
next-hop word do not count.

.. list-table:: Errors in a word that a lookup reads
   :header-rows: 1
   :widths: 24 34 42

   * - Stored word
     - ``res_nexthop``
     - Status
   * - no error
     - stored data
     - unchanged
   * - one bit in error
     - corrected data
     - ``ECC_CORRECTED`` + 1
   * - uncorrectable
     - stored data bits [55:0] as read
     - ``ECC_UNCORRECTED`` + 1, ``ECC_LAST_INDEX`` = {1, index}

The stored word is not corrected, so each later lookup of it corrects and counts it
again. The result carries no error flag. A read of a status register and a lookup in
flight are in free order. A clear and a count in the same cycle are in free order,
so the register then reads 0 or 1.

Resets
======

The two reset inputs may be asserted for any length of time. The reset synchronizer
of each domain catches a pulse of any width and gives at least two cycles of
synchronous reset in its domain.

Edges after ``rst_n`` falls count ``clk`` edges, and edges after ``reg_rst_n`` falls
count ``reg_clk`` edges. Results registered at the first and second edge after
``rst_n`` falls are delivered, a result at the third may be delivered or dropped, and
from the fourth edge no result of a key accepted before the reset leaves. After
``rst_n`` rises, keys at edges 1 to 4 are dropped, a key at edge 5 may be accepted or
dropped, and keys from edge 6 on are accepted. A request sampled at the first or
second ``reg_clk`` edge after ``reg_rst_n`` falls may still be taken and take effect.
``rp_ack`` may still rise for an access done before the reset acted, at the latest at
the second ``reg_clk`` edge after ``reg_rst_n`` falls or the third after ``rst_n``
falls.

.. list-table:: Outcome of each reset
   :header-rows: 1
   :widths: 22 26 26 26

   * - Item
     - ``rst_n`` alone
     - ``reg_rst_n`` alone
     - both
   * - lookups in flight
     - dropped, no result
     - continue
     - dropped, no result
   * - entries
     - all valid bits cleared, values and masks kept
     - kept
     - as ``rst_n`` alone
   * - next-hop words and counters in the SRAMs
     - kept
     - kept
     - kept
   * - counters of dropped lookups
     - each incremented or not
     - not applicable
     - each incremented or not
   * - ECC status registers
     - cleared
     - kept
     - cleared
   * - next-hop staging register
     - kept
     - kept
     - kept
   * - register access not yet acknowledged
     - abandoned, ``rp_ack`` not raised for it
     - abandoned, ``rp_ack`` not raised for it
     - abandoned, ``rp_ack`` not raised for it
   * - ``rp_ack`` already 1
     - completes its four phases
     - cleared
     - cleared

A lookup dropped by a core reset may already have written its counter, because the
counter write and the result are registered at the same edge. A register-port reset
leaves lookups, entries and counters running. The register port takes no request
while either domain is in reset or in its handshake hold, and it raises ``rp_ack``
only for an access done after both holds were released.

Pending accesses
----------------

If ``rp_req`` is still 1 after a reset, the slice takes it as a new access, performs
it and acknowledges it normally, with the request fields then on the port. An access
that was abandoned before its acknowledge may therefore be done twice, once before
the reset and once after it. An access that was complete before the reset is not
repeated. An abandoned access may or may not have taken effect.

Double execution is harmless for reads and for most writes, which set absolute
values. A ``COUNTER`` write done twice discards the hits counted between the two
executions, and a clear of an ECC count done twice discards the errors counted
between them. Only a register-port reset lets lookups run between the two.

A register-port reset clears ``rp_ack`` even when it is 1, at the latest at the third
``reg_clk`` edge after ``reg_rst_n`` falls. If the requester has not yet dropped
``rp_req`` at that point, the access is not complete by rule 4 of the register port
protocol, and a held ``rp_req`` repeats it after the reset. The repeated access is
acknowledged as a first access after the reset, and a repeated read returns its data
with the new ``rp_ack``. A request dropped while the reset is still asserted is not
repeated, and the access has taken effect once, because ``rp_ack`` rose only after it
was done.

First access after a reset
--------------------------

An access requested in the first ``reg_clk`` cycle after either reset input rises
waits until both holds are released and is then performed and acknowledged normally.
The slice takes such a request at most 16 ``reg_clk`` edges after the later of the
two reset inputs rises. After power-up, ``rst_n`` is released only after ``reg_clk``
has given at least three rising edges with ``reg_rst_n`` low. After that, ``reg_clk``
may stop while the port is idle (``rp_req`` and ``rp_ack`` 0), also across a core
reset. Lookups do not depend on it, and the port resumes when it runs.

When both resets are asserted together, the outcome does not depend on the order in
which they are released.
