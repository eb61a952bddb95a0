Rubab-EMT specification
=======================

Rubab-EMT is the exact-match lookup of one switch packet pipeline. A 104-bit
key enters on the west edge every cycle, passes eight stage tiles in a row and
leaves on the east edge 50 cycles later with a hit flag, an action index, the
occupancy of its candidate slots and an error flag. The table is a cuckoo hash
table whose ways are the 32 banks of the eight stages, four to a stage. A move
engine on the top level inserts and deletes entries for the control plane over
AXI4-Lite, relocating up to eight displaced entries, and a March C- BIST
controller tests every bank. The design is built in ASAP7 at 1.1 GHz as one
hardened stage tile (``emt_tile``, placed eight times) and a top level
(``emt_top``) that holds the tiles, the 32 SRAM banks, the move engine, the
BIST controller and the AXI4-Lite slave.

The ports, registers and every ordering rule that can be seen from outside are
in :doc:`interface`. This document gives the function, the formats and the
timing that the RTL, the reference model in ``model/`` and the testbench share.

Table organisation
------------------

Each stage has four banks of 256 words of 256 bits. A word holds two slots of
128 bits, slot 0 in bits 127:0 and slot 1 in bits 255:128. A key has one
candidate word in every bank, so eight candidate slots in each stage and 64 in
all. The table holds 16,384 slots.

.. list-table:: Slot format
   :header-rows: 1

   * - Bits
     - Field
   * - 103:0
     - key
   * - 104
     - valid
   * - 119:105
     - action index
   * - 127:120
     - check bits

A location is written stage, bank, index, slot (3, 2, 8 and 1 bits, 14 in all,
packed in that order from the most significant bit). Candidate slots are
ordered by stage, then bank, then slot. "First" below always means first in
this order.

Key hash
--------

Each bank ``n = 4 * stage + bank`` has its own polynomial ``P[n]`` of degree 8
and its own seed ``S[n]``. The index of a key in bank ``n`` is computed in two
steps:

1. The CRC of the key: polynomial 0x04C11DB7, initial value 0xFFFFFFFF, key
   bit 103 shifted in first, no reflection and no final inversion.
2. The 32-bit CRC, read as a polynomial with bit ``i`` the coefficient of
   ``x^i``, is reduced modulo ``P[n]``, and the 8-bit remainder is XORed with
   ``S[n]``.

The 32 polynomials are the 30 irreducible polynomials of degree 8 in ascending
order, followed by two products of irreducible factors, (x^2+x+1)(x^6+x+1) and
(x^3+x+1)(x^5+x^2+1). All 32 are pairwise coprime, so the indices of any two
banks are jointly uniform over random keys.

.. list-table:: Bank polynomials and seeds
   :header-rows: 1

   * - Stage
     - Bank 0
     - Bank 1
     - Bank 2
     - Bank 3
   * - 0
     - 0x11B, 0x35
     - 0x11D, 0xA0
     - 0x12B, 0x0B
     - 0x12D, 0x76
   * - 1
     - 0x139, 0xE1
     - 0x13F, 0x4C
     - 0x14D, 0xB7
     - 0x15F, 0x22
   * - 2
     - 0x163, 0x8D
     - 0x165, 0xF8
     - 0x169, 0x63
     - 0x171, 0xCE
   * - 3
     - 0x177, 0x39
     - 0x17B, 0xA4
     - 0x187, 0x0F
     - 0x18B, 0x7A
   * - 4
     - 0x18D, 0xE5
     - 0x19F, 0x50
     - 0x1A3, 0xBB
     - 0x1A9, 0x26
   * - 5
     - 0x1B1, 0x91
     - 0x1BD, 0xFC
     - 0x1C3, 0x67
     - 0x1CF, 0xD2
   * - 6
     - 0x1D7, 0x3D
     - 0x1DD, 0xA8
     - 0x1E7, 0x13
     - 0x1F3, 0x7E
   * - 7
     - 0x1F5, 0xE9
     - 0x1F9, 0x54
     - 0x1C9, 0xBF
     - 0x147, 0x2A

For example, the all-zero key has the CRC 0xBE9DD10F.

The eight tiles share one netlist. A tile takes its stage number from the strap
``stage_id``, tied at the top, and selects its four polynomials and seeds from
the table. Because the reduction is linear, each index bit is the XOR of the
CRC bits selected by a row of the remainder matrix of ``P[n]``, and the tile
selects those matrix bits by ``stage_id``.

Error correction
----------------

Each slot is protected by a (128,120) Hsiao SEC-DED code over bits 119:0. The
column of data bit ``j`` is the ``j``-th 8-bit vector in the list of all
vectors of weight 3 in ascending order (56), then of weight 5 (56), then of
weight 7 (8). Check bit ``k`` (slot bit ``120 + k``) is the XOR of the data
bits whose column has bit ``k`` set. A slot of all zeros is a valid, empty
codeword.

The syndrome is the XOR of the stored check bits with the check bits computed
from the stored data. Because every odd-weight vector is a column, a syndrome
of odd weight always names one bit, which is corrected. A nonzero syndrome of
even weight marks the slot uncorrectable.

A slot counts as follows in every lookup and probe:

.. list-table::
   :header-rows: 1

   * - Slot after correction
     - Lookup
     - Probe
   * - valid, key matches
     - hit, occupied
     - hit
   * - valid, other key
     - occupied
     - victim if designated
   * - not valid
     - empty
     - free
   * - uncorrectable
     - empty, sets the error flag
     - free, never a victim

Lookup
------

The lookup bus carries valid, key, tag (12 bits), hit, action (15 bits),
occupancy (7 bits) and the error flag from tile to tile. For each valid key a
tile reads the candidate word of its four banks, corrects the eight slots,
compares their keys and merges its findings into the bus:

* hit is set if it was set on entry or a slot of this stage hits; the action is
  the entry action if hit was set on entry, else the action of the first
  hitting slot of this stage, else 0.
* occupancy adds the number of occupied slots of this stage.
* the error flag is ORed with "some slot of this stage is uncorrectable".

A stage whose bank cycle for this key went to a clear or a BIST operation adds
nothing to hit, occupancy or error flag. Such a key is called not serviced in
that stage. A key is stored in one slot only, except during a move, when both
copies hold the same action.

A key can still match in two slots, for example when a copy that was
uncorrectable, and so did not count as stored, reads correctable again after
the key was inserted elsewhere. The copy that comes first in candidate order
(stage, then bank, then slot) then serves the key. A lookup returns its
action, a probe returns its word, an insert rewrites its action and a delete
clears it alone, so that the next copy serves the key after the delete.

A key taken at edge ``t`` has its result in the egress register at edge
``t + 49``, and the receiver samples it at edge ``t + 50``: the ingress
register loads at edge ``t``, and each of the eight tiles takes six cycles. The
port carries one key in every cycle with no stall.

Tile pipeline
-------------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Registered at its end
     - Work
   * - T0
     - input register
     - lookup bus from the west port, or a pending probe in an idle slot
   * - T1
     - index registers
     - CRC, four reductions, or the address of a maintenance operation
   * - T2
     - (bank address latch)
     - address crosses the top-level wire and the bank samples it
   * - T3
     - read registers
     - bank access; the read data lands after the macro's wire and at most two gates
   * - T4
     - corrected-slot registers
     - syndrome and correction of eight slots
   * - T5
     - output register
     - compare of eight keys and merge into the lookup bus

The index registers drive the bank address, chip enable and write enable pins
directly, and the write data registers drive ``north_wdata`` and
``south_wdata``. The read registers load only when their bank was read in the
cycle before, never after a write or an idle cycle, because the SRAM returns
unknown data when it was not enabled.

An idle slot is a cycle in which the key at the tile's west port is not valid.
The tile uses it for one pending maintenance operation:

* a probe enters the input register in place of the idle slot and runs through
  the pipeline, with the lookup bus still showing the slot as not valid;
* a write takes the bank cycle of the idle slot.

The slot leaves the tile still idle, so every tile can use the same idle slot.
A clear, BIST write or BIST read operation takes the bank cycle of whatever
slot is at T1 when it arrives, and a valid key in that slot is then not
serviced in that stage. A BIST start and a collect use no bank cycle.

Maintenance chains
------------------

The move engine and the BIST controller reach the tiles over two registered
chains that pass through every tile, one cycle a tile. The request chain runs
west to east beside the lookup bus, and the response chain runs east to west.

.. list-table:: Request record
   :header-rows: 1

   * - Field
     - Bits
     - Use
   * - valid
     - 1
     -
   * - op
     - 3
     - probe 0, write 1, clear 2, BIST write 3, BIST read 4, BIST start 5, collect 6
   * - stage, bank, index, slot
     - 3, 2, 8, 1
     - write target, or the victim designated by a probe (index unused)
   * - flag
     - 1
     - probe: the key is a displaced entry; BIST write and read: the background
   * - data
     - 256
     - write: the word; probe: the key in bits 103:0

.. list-table:: Response record
   :header-rows: 1

   * - Field
     - Bits
     - Use
   * - valid
     - 1
     -
   * - op
     - 3
     - the request's op: probe, write or collect
   * - kind
     - 2
     - the word returned: none 0, victim 1, free 2, hit 3
   * - location
     - 14
     - the returned word's address, with the slot that is hit, free or victim
   * - uncorrectable
     - 2
     - one flag for each slot of the returned word
   * - word
     - 256
     - the returned word; collect: the BIST fail map in bits 31:0

Each tile copies the request record into its own request register every cycle,
and the register drives the east port. A tile acts on the operations that
concern it:

.. list-table::
   :header-rows: 1

   * - Operation
     - Tiles
     - Action
   * - probe
     - all
     - pending until an idle slot; runs through the tile's pipeline
   * - write
     - the stage named
     - pending until an idle slot; writes the word into the bank and index named
   * - clear
     - all
     - writes zeros at the index into all four banks, in the next bank cycle
   * - BIST write
     - all
     - writes the background (256 copies of the flag) into all four banks
   * - BIST read
     - all
     - reads all four banks and sets a bank's sticky fail bit if the raw word differs from the background
   * - BIST start
     - all
     - clears the four fail bits
   * - collect
     - all
     - returns the fail bits, bit ``4 * stage + bank``, after every earlier BIST read has been compared

A probe designates a victim by stage, bank and slot, and returns exactly one
word with its findings. That word is the hit word if the key is present and
the flag is 0, else the word of the first free candidate slot, else the
victim's word. The flag is set for a displaced entry, which is still in the
table at its old location, so that its own hit does not hide the free slot or
the next victim. Each slot of the returned word comes corrected, or raw with
its uncorrectable flag set.

The response to a probe or a collect starts at tile 7, which is the tile with
``stage_id`` 7, when its own part is done. Each other tile holds the record
arriving from the east until its own part is done, merges and passes it west:
the returned word is replaced when the tile's word is of a higher kind or of the same kind
and earlier. The response to a write starts at the written tile, one cycle
after its write edge, and the other tiles pass it on at once.

Only one probe or write is outstanding at a time: the engine waits for each
response before it sends the next request. Clear and BIST operations follow
one another on consecutive cycles and need no response, except the collect.

Maintenance timing
------------------

These figures fix the chains so that the engine can count the drain. Cycle
``t`` is the cycle in which an operation is in tile ``k``'s request register.

* tile ``k + 1`` holds it in cycle ``t + 1``;
* a clear or BIST operation has its bank edge at the end of cycle ``t + 2``;
* a write has its bank edge at the end of cycle ``t + 2 + w``, where ``w`` is
  the number of cycles from ``t + 1`` until the input register holds an idle
  slot;
* the write's response is in tile ``k``'s response register in the cycle after
  its bank edge, and in tile ``k - 1``'s one cycle later;
* the engine sees tile 0's response register one cycle later.

So the engine sees a write response ``k + 2`` cycles after the write edge in
stage ``k``.

Insert and delete
-----------------

The move engine runs one command at a time. It keeps every word that it reads
during a command in a word store, one copy an address, and applies its own
updates there, so a whole-word write never loses the other slot of a word. It
encodes every slot that it writes, except an uncorrectable one that it does not
target, which it writes back raw and unchanged. It logs the location of each
uncorrectable slot that a probe returns.

An insert of key ``K`` with action ``A``:

1. Probe ``K`` with the flag clear. If it hits, rewrite the hit slot's action
   in place: result "updated".
2. If a free slot was found, write ``K`` there: result "inserted", no moves.
   An uncorrectable free slot is overwritten with the new, encoded entry.
3. Otherwise take the victim ``V1`` from the returned word, and probe ``V1``
   with the flag set. Continue with ``V2`` and so on, up to ``V8``, until a
   probe finds a free slot. Nothing in the table changes during this walk.
4. If the probe of ``V8`` finds no free slot, the insert fails with result
   "full" and the table is unchanged. So does a walk whose probe returns no
   word at all, which happens when the designated slot holds the probed key
   itself, since a matching slot is never a victim.
5. Otherwise move the entries back along the path, the last first: write
   ``Vn`` into the free slot, then each earlier entry into the slot that the
   next one left, and ``K`` into the slot of ``V1``.

Victim choice. The engine keeps a 5-bit victim pointer and a slot bit, both 0
after a core reset. Each probe of an insert, the first one too, designates the
pair ``(stage, bank) = (p >> 2, p & 3)`` for ``p`` = pointer, with the current
slot bit. The pointer then moves to ``p + 1`` (modulo 32), and the slot bit
toggles when the pointer wraps from 31 to 0. So the first 32 designations after
a reset name slot 0 of every bank, the next 32 slot 1, and every slot of every
bank is designated once in each 64 designations. A walk has at most nine
probes, so its designations are nine distinct pairs, even where the slot bit
toggles within the walk, and the path never returns to one of its own slots. A
delete's probe designates stage 0, bank 0, slot 0 and moves neither the pointer
nor the slot bit.

Drain. Each move writes the new copy first. The old copy at stage ``a`` is
overwritten only after every lookup that was inside the span of stages between
``a`` and the new copy's stage ``b`` when the new copy was written has left it.
The overwrite's bank edge must therefore come at least ``6 * (|a - b| + 1)``
cycles after the new copy's bank edge. The engine sends the overwrite request
``W`` cycles after it sees the new copy's write response, with

``W = max(0, 6 * (|a - b| + 1) + 2 - (b + 2) - (a + 3))``,

where ``a + 3`` is the earliest bank edge after the request leaves the engine,
and 2 cycles are margin. The request travel so overlaps the drain.

A delete probes ``K``. If it hits, the slot is cleared to all zeros (an empty
codeword) by a whole-word write: result "deleted". Otherwise the result is
"not found".

Error log
---------

The engine keeps the log that ``ERR_LOG`` shows: a valid bit, a location and a
16-bit count that stops at 65,535. It logs a probe's response at the ``clk``
edge that ends the cycle in which tile 0's response register holds that
response, one cycle after the register is loaded; that edge is the response's
logging edge below. Writes, bank clears, BIST operations and collects never
log. Each slot of the returned word whose uncorrectable flag is set adds one to
the count, and the log becomes valid with the returned word's address and
slot 1 if that slot's flag is set, else slot 0. A core reset empties the log
(valid 0, location 0, count 0) at edge 1 of the reset, counting as in "Clocks
and resets"; an AXI reset keeps it.

Software clears the log by a write to ``ERR_LOG`` with
``axi_wstrb[0]`` set and bit 0 of ``axi_wdata`` set (:doc:`interface`,
"Registers"). Let edge ``c`` be the ``clk`` edge that coincides with the
``aclk`` edge accepting the write. The slave holds a clear request on an
``aclk`` register for exactly the one ``aclk`` cycle after edge ``c``, so the
engine sees it at edges ``c + 1`` and ``c + 2``, and it acts on it once, at
edge ``c + 1``:

* a response whose logging edge is ``c`` or earlier is dropped with the rest
  of the log;
* a response with uncorrectable slots whose logging edge is ``c + 1`` is
  logged on the empty log: valid, its location, and a count of its
  uncorrectable slots (1 or 2);
* a response whose logging edge is ``c + 2`` or later is logged as usual on
  the cleared log.

Without a response at ``c + 1`` the log reads valid 0, location 0 and count 0
after the clear. So no slot whose logging edge follows the accepting edge is
lost, whichever of the two ``clk`` cycles of the ``aclk`` cycle it falls in,
and the count after a log clear counts exactly the slots logged from edge
``c + 1`` on. A log clear discards what the log holds, read or not: slots
logged after the sample that your last read of ``ERR_LOG`` returned, up to
edge ``c``, are dropped unseen.

Two writes are accepted at least three ``aclk`` edges apart, so each accepted
log clear acts on its own. A log clear is taken while busy, during the bank
clear after a core reset and during BIST alike, and changes nothing but the
log. A core reset also resets the engine's copy of the request, and the log is
empty after the reset in any case. No write is accepted at an ``aclk`` edge
that samples ``aresetn`` or ``rst_n`` low. The response of a log clear is
dropped at the first edge that samples an AXI reset, and waits through a core
reset until it is taken, as any response does.

The slave samples the log at every ``aclk`` edge, and a read accepted at the
``aclk`` edge of ``clk`` edge ``r`` returns the log as it stood after edge
``r - 3``. A read of ``ERR_LOG`` accepted at the log clear's own ``aclk`` edge
or at the next one therefore returns the log before the clear, and one accepted
two ``aclk`` edges after it or later returns the log after edge ``c + 1`` or
later, cleared and with any slot logged since.

Worst-case insert
-----------------

With one idle slot in sixteen, an idle slot reaches any tile within 16 cycles.
An eight-move insert, counted from the AXI write of the command to the status:

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles
   * - command hand-over from the AXI domain
     - 6
   * - nine probes: 8 request hops, 16 idle wait, 7 pipeline, 8 response hops, 2
     - 9 x 41 = 369
   * - first write, at stage 7: 10 to its bank edge, 16 idle wait, 9 back
     - 35
   * - eight further writes, each the registered cycle, ``W``, and for the old
       copy's stage ``a`` ``a + 3`` to its bank edge, 16 idle wait and ``a + 2``
       back: two moves across more than one stage, six within a stage or to
       the next
     - 74 + 60 + 6 x 36 = 350
   * - status back to the AXI domain
     - 6
   * - total
     - 766, against the limit of 1,000

The write rows follow "Maintenance timing" and "Drain". A further write costs
``W + 2a + 22`` cycles, at most 36 when the old and new copies lie in one stage
or in neighbouring ones. A walk's victims lie in consecutive banks, so only two
of its moves can cross more than one stage: the move across the pointer's wrap
from stage 7 to stage 0 (``a`` = 7, ``b`` = 0, ``W`` = 38, 74 cycles) and the
last victim's move into the free slot, which then starts in stage 0 or 1 and
costs at most 60. Without a wrap the last move alone can cross the row, and
the further writes take at most 74 + 7 x 36 = 326 cycles. The bench measures the figure on the RTL as built
(``insert8_cycles``).

Clear after reset
-----------------

After a core reset ends the engine clears every bank: 256 clear operations on
consecutive cycles, all banks written in parallel. ``engine_ready`` rises once
the last clear has passed tile 7, at ``clk`` edge 266 when the first edge that
samples ``rst_n`` high is edge 0. Keys presented during the clear are not
serviced in a stage whose bank cycle went to the clear, and otherwise read
cleared words, so their results have hit, occupancy and error flag 0.

BIST
----

The BIST controller runs March C- (the sequence in "Memory fault models
explained: March algorithms, SRAM BIST and EEPROM testing", section 3.1) on all
32 banks at once, one operation a cycle through the request chain, with solid
backgrounds of all zeros and all ones and without ECC:

``⇕(w0); ⇑(r0, w1); ⇑(r1, w0); ⇓(r0, w1); ⇓(r1, w0); ⇕(r0)``

The run is a BIST start, 10 x 256 operations and a collect, about 2,600
cycles. The result is "BIST pass" if no fail bit is set, else "BIST fail", and
the fail map is readable in ``BIST_FAIL`` until the next BIST ends. A core
reset clears the fail map, so ``BIST_FAIL`` reads 0 after it. An AXI reset
alone keeps it. Lookups during BIST are not serviced and return hit
0, and the table is empty afterwards.

Clocks and resets
-----------------

``clk`` (909 ps) clocks the pipeline, the tiles, the move engine and the BIST
controller. ``aclk`` (1,818 ps) is divided from ``clk`` outside the block and
clocks the AXI4-Lite slave and its register file. Each rising edge of ``aclk``
coincides with every second rising edge of ``clk``. The two are timed together
as related clocks, and no synchronizer stands between them.

Every flop has a synchronous reset or none. ``rst_n`` and ``aresetn`` are
active low and synchronous to their own clocks.

A core reset alone (``rst_n`` low, ``aresetn`` high) resets the tiles, the
move engine and the BIST controller. The core reset travels along the tile row
on a registered line, one register a tile: tile 0 takes ``rst_n`` from the
port, and tile k (k = 1 to 7) the value that the port had k cycles before. The
result register takes tile 7's value and the value one cycle after it. A raw
``rst_n`` cannot cross the 1 mm row within one cycle of 909 ps, and the line
moves one tile a cycle, faster than a key, so it overtakes every key in flight.

Number the rising edges of ``clk`` from edge 0, the first that samples
``rst_n`` low. A key taken at an edge that samples ``rst_n`` low is dropped.
A key taken before edge 0 whose result is due after one of the edges 0 to 6
gets it as usual. Every other key in flight at edge 0 is dropped.
``res_valid`` is low after edge 7 and after every later edge until the result
of the first key taken after the reset. The key taken at the first edge that
samples ``rst_n`` high again gets its result. The AXI4-Lite slave holds
``axi_awready``, ``axi_wready`` and ``axi_arready`` low at every ``aclk`` edge
that samples ``rst_n`` low. ``engine_ready`` is low from the first
cycle of the reset to the end of the clear that follows, at least 256 cycles,
so every ``aclk`` edge sees it. A command pending when ``engine_ready`` falls
ends with result "aborted". The AXI side shows busy while ``engine_ready`` is
low, so a start during the clear is refused with SLVERR.

An AXI reset alone resets the slave and its register file and leaves the
pipeline running. During an AXI reset the master keeps its valids low (AXI4,
A3.1.2), so no transfer is accepted at an ``aclk`` edge that samples
``aresetn`` low. ``aresetn`` reaches registers only, so that no AXI4-Lite input
has a combinational path to an output (AXI4, A3.1.1). A command already handed to the move engine completes, and
its result is lost: the status shows busy until the engine is idle, then
result "none".

Scan
----

Every flop is a mux-D scan flop (``SDFH``, whose output is inverted, so chains
invert), swapped in after synthesis. The tile has eight chains stitched by
location from west to east. The top has eight ``clk`` chains and one ``aclk``
chain. Each ``clk`` chain passes through tiles 0 to 7 in order, straight from
its ``scan_in`` port, and then through the top's own ``clk`` flops to its
``scan_out`` port, so that each tile's scan inputs are driven as in the RTL.
Chains never mix clocks. Clock
gates are ICGs with their test enable on ``scan_en``. The log clear's two
registers sit on the chains like every other flop: the slave's clear request
on the ``aclk`` chain and the engine's copy of it on a ``clk`` chain. A shift leaves every register at an
arbitrary value, so both resets must follow it before functional use. In mode ``shift`` both
clock ports carry the 100 MHz shift clock and ``scan_en`` is 1. In mode
``func`` ``scan_en`` is 0.

RTL freeze
----------

Release 1.0's RTL was frozen at commit ``6c7b75c``.
It was first frozen at ``64b3ad9``, and four changes followed from the first
pass's reports and the review of the victim rule: the response chain without
its hit and free fields, the occupancy count as a tree, the victim rule with
the slot bit toggled at the pointer's wrap and no matching slot as victim,
and the fail map and error log sampled in the ``aclk`` domain. A later
change to the RTL needs a reason from a report, a review or a failing test,
and this specification changes first where the behaviour at the ports does.

The RTL changes once more, for the clear of ``ERR_LOG`` that software asked
for, since only a core reset, which also empties every bank, cleared it, as
read against the requirements in rows E1 to E9 of :doc:`design_review`. The
change adds one register on each side of the crossing (``u_axi.clear_log`` on
``aclk`` and ``u_engine.clear_seen_q`` on ``clk``, both reset to 0) and
changes the write decode of the slave and the log of the engine; the tile's
files do not change. Release 1.1 carried it as a functional ECO on
release 1.0's routed top. Release 2.0 carries it in ``rtl/``, with its bench
cases in ``tb/``, and the RTL is frozen again at the commit that applied it;
the README's release table names that commit and those of releases 1.0
and 1.1.

Release 2.1 changes the RTL for three faults at the ports that bench cases
showed. The tile's response chain holds its state in reset for one edge more
than the tile, so no record from before a core reset of any length survives
it. The slave reacts to each reset and to ``engine_ready`` at the ``aclk`` edge
that samples them, and ``STATUS`` keeps the moves of the last insert through a
core reset. Release 2.2 takes ``aresetn`` out of the slave's ready gates, so
that no AXI4-Lite input has a combinational path to an output. The README's
release table names the commit that froze each release's RTL.
