Design review
=============

The plan was reviewed against the requirements before design work began, by
readers who had no part in it and who worked concrete cases through it. Each
row gives the failing case as found, its severity, the fix now in the
specification, and the test or run that covers it. Rows S1 to S3 come from a
second reading of the plan and the requirements, in which nothing was run, and
row T1 from the layout.

Rows V1 to V3 come from a reading of the victim rule after its change, in which
the slot bit toggles only when the pointer wraps from 31 to 0. The cases were
worked in the reference model: walks of one to eight moves and walks that end
"full" from each of the 64 pointer and slot bit states, so across the wrap
from every pointer, deletes interleaved with inserts, a core reset in
mid-sequence and an uncorrectable designated slot. In all of them the nine
designations of a walk were distinct pairs, no entry was lost or stored twice,
and every window of 64 designations named each slot once. Note that the last
probe of a walk displaces nothing, so a run of inserts that all take two,
four or eight probes displaces only 32, 48 or 56 of the 64 slots. This is not a
fault. The pipeline model with the new rule found no error.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Word (2, 1, 40) holds X in slot 0 and Y in slot 1. A delete of X
       needs a whole-word write, but the probe returned only the victim's
       word, so Y was written from nothing.
     - high
     - A probe returns the hit word when the key is present, else the free
       slot's word, else the victim's.
     - bench run ``collide``
   * - R2
     - With idle slots reaching tile k at cycle 14 + 6k, a response started
       at tile 7 at cycle 14 passes tiles 6, 5 and 3 before their probes
       finish, and their findings are lost.
     - high
     - The response record waits in each tile until that tile's probe has
       merged.
     - bench run ``collide``, chain model
   * - R3
     - The lookup bus had no error bit, so a double error in stage 3 never
       reached ``res_ecc_error``.
     - medium
     - An error flag on the lookup bus, ORed by each tile.
     - bench run ``ecc``
   * - R4
     - An insert in progress at a 4-cycle ``rst_n`` pulse was lost, and a
       pulse between ``aclk`` edges was never seen, so the status read busy
       until ``aresetn``.
     - high
     - ``engine_ready`` is low through the reset and the 256-cycle clear, and
       a pending command ends "aborted".
     - bench run ``core_reset``
   * - R5
     - A key 10 cycles after reset read registers that the clear had not
       loaded, so ``res_occupancy`` and ``res_ecc_error`` were unknown.
     - medium
     - The serviced bit forces a stage's hit, occupancy and error to 0 when
       its bank cycle went to the clear or BIST, and the read registers load
       only on reads.
     - bench runs ``core_reset`` and ``bist``, four-state reset simulation
   * - R6
     - E2's candidate in bank (2, 1) was E1's word, so the path E1, E2, E1
       moved E1 twice and dropped E2.
     - high
     - Each probe of a walk designates the next pair of a rotating pointer,
       so the at most nine designations of a walk are distinct pairs and a
       victim is never in a stage and bank that the path already uses. The
       word store keeps one copy an address.
     - bench run ``insert8``, pipeline model
   * - R7
     - A delete of Y rewrote slot 0, whose double error had changed X's
       action from 0x0123 to 0x0120, as a clean codeword, so X then hit with
       the wrong action.
     - high
     - A probe returns such a slot raw with a flag, every write leaves it
       unchanged, and its location is logged.
     - bench run ``ecc``
   * - R8
     - After an AXI reset alone, insert A ran on, delete B started at once,
       and A's completion was reported as B's.
     - high
     - Busy while the engine's busy level or the AXI pending flag is set, and
       a start while busy is refused with SLVERR.
     - bench run ``axi_reset``
   * - R9
     - A one-cycle core reset between ``aclk`` edges was never seen by the
       AXI side.
     - high
     - As R4: ``engine_ready`` is low for at least 256 cycles.
     - bench run ``core_reset``
   * - R10
     - The all-ones background is a valid Hsiao codeword, so lookups during
       BIST reported occupancy 64.
     - medium
     - The serviced bit, as R5.
     - bench run ``bist``
   * - R11
     - A two-word response record with the lookup bus and the request record
       needed about 929 pins on a 56 um tile edge, 97% of the M4 and M6
       slots.
     - high
     - A probe returns one word, so the records are about 280 and 310 bits
       and each edge has about 740 pins.
     - tile run 004: global route without overflow (53.7% of the
       resources), detailed route without violation, floorplan check 19 of
       19 on every stage
   * - R12
     - The tile cell estimate left out port buffers, hold buffers and much
       of the datapath, about 9,000 cells.
     - high
     - The plan carries about 24,000 cells a tile and is recounted at the
       first synthesis.
     - tile synthesis 22,815 cells, 28,926 routed (tile run 004)
   * - R13
     - About 400 mW over 57 VDD bumps in a checkerboard scaled to about 2.3%
       at the top against a 2.0% share.
     - high
     - Each supply has its own 50 um bump array, offset by 25 um, and the
       split is tile 0.3% and top 2.1% at 1.0 times peak.
     - tile sign-off ir 0.25% (tile run 004), top sign-off ir 1.70% and
       the IR map at 1.25 times peak, 2.19% VDD and 2.23% VSS (top run 002)
   * - R14
     - Eight tiles in a row and two 84 um bank rows give about 1,050 x
       290 um, 3.6:1, where the requirement asks for about 3:1.
     - medium
     - Release 1.0: no change, since stacking banks would cost about 28%
       more area or 190 um read wires, and the outline frozen with the RTL
       allowed no empty height. Release 2.0: bus channels of 30 um and two
       outer bands give 3.00:1 within a die of 380,000 um2, as the floorplan
       document derives.
     - layout check: 4.07:1 in release 1.0; 3.00:1 on top run 010 (sign-off run 004)
   * - R15
     - With a typical-only bank view, a tile register clocked 235 ps after
       its bank fails hold on all 8,192 read bits, and one clocked before
       its bank breaks the banks' 50 ps address hold.
     - medium
     - Tile registers are clocked 10 to 200 ps after their banks, with the
       bank clock pins attached after clock tree synthesis at the level of
       the tile clock pins.
     - flat timing (flat run 002): 5.3 to 122.0 ps at SS and -20.9 to
       87.2 ps at FF, so 1 bank at SS and 11 at FF were outside the window;
       release 1.0: 24.0 to 118.9 ps, all 32 banks inside (sign-off run
       003); release 2.0: 31.4 to 124.7 ps, all 32 banks inside (flat timing of top run 010, sign-off run 004)
   * - S1
     - An insert with all 64 candidate slots full probes its victim K1,
       which is still in the table, so the probe hits and returns K1's own
       word. The free slot's word, or the next victim's key, never arrives.
     - high
     - A probe request carries a flag, set for displaced entries, that makes
       the tiles ignore the hit when choosing the word.
     - bench run ``insert8``
   * - S2
     - An entry must move and its only free candidate slot is
       uncorrectable. If that slot is written back raw, the moved entry is
       lost while the insert reports success.
     - high
     - An uncorrectable slot counts as free and is never a victim. As a
       destination it is overwritten with the new encoded entry; raw
       write-back applies only to the other slot of the word.
     - bench run ``ecc``
   * - S3
     - A start written in the first cycle after a core reset, during the
       clear, had no defined outcome.
     - medium
     - Busy is shown whenever ``engine_ready`` is low, so such a start is
       refused with SLVERR.
     - bench run ``core_reset``
   * - T1
     - Found at the top's trial placement, not in the plan's review: the
       raw ``rst_n`` reached tiles 5 to 7 and the result register across
       the 1 mm row in one cycle, and missed setup by up to 624 ps at SS
       (run ``trial-top-placement``).
     - high
     - The core reset travels on a registered line, one register a tile,
       and the result register and its count of cycles after a reset take
       tile 7's value. Results of keys taken before a reset may still come
       out after its first seven edges, where the plan had ``res_valid`` low
       from the first. The specification's section "Clocks and resets"
       states the rule.
     - bench runs ``core_reset`` and ``workload``, top placement
   * - V1
     - The second designation after a core reset (pointer 1) names stage 0,
       bank 1, slot 0, but the engine sends slot 1, because ``emt_engine``
       still toggles its slot bit on every designation. The engine and the
       reference model then displace different entries in 32 of every 64
       designations.
     - high
     - The engine toggles its slot bit only when its pointer steps from 31
       to 0.
     - bench check of victim designation (planned)
   * - V2
     - The scenario vectors set the pointer to 25 for the eight-move insert
       and leave the outside key in stage 0, bank 0, slot 0. The walk now
       designates slot 1 of that bank after the wrap, so it ends "full" after
       nine probes, and 3 of the 18 model self-tests fail. The committed
       vectors still expect eight moves.
     - medium
     - The scenario sets the slot bit as well as the pointer before each
       insert that needs a path, and the vectors are written again.
     - model self-tests
   * - V3
     - A walk starts at pointer 30 with slot bit 0. K displaces X from
       stage 7, bank 2, slot 0 (action 0x0222), and X's probe designates
       stage 7, bank 3, slot 0, which holds an older copy of X (0x0111) that
       read uncorrectable and then correctable again. The reference model
       takes no victim there and ends "full", with the table unchanged. The
       tile returns the designated slot although it matches, so the path is
       X, X and an outside key in stage 0. The insert reports three moves,
       and the stale copy, moved across the wrap to stage 0, bank 0, slot 1,
       now comes first in candidate order and serves 0x0111.
     - medium
     - A designated slot that holds the probed key is never a victim, as the
       table in "Error correction" says for a hit, and the tile masks the
       victim with its match. Such a walk ends "full".
     - bench check of victim designation (planned)

Release 1.1 log clear
---------------------

The log clear of release 1.1 was read against the requirements before its RTL
was written, by a reader with no part in it, who took the changed sections of
:doc:`interface` and :doc:`specification` and worked 32 concrete cases edge by
edge. Rows E1 to E9 are what it found wrong or missing; the other cases were
found to follow from the text. Nothing was run in that reading.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A response loaded into tile 0's response register at the accepting
       edge ``c`` was both "seen at ``c``" (dropped) and "seen in the cycle
       in which the clear acts" (kept): "Error log" and "Maintenance timing"
       gave two meanings of the engine seeing a response.
     - high
     - One term, the logging edge: the ``clk`` edge that ends the cycle in
       which tile 0's response register holds the response. Every rule of
       the log clear is given against it.
     - bench run ``ecc``, phase "log cleared against a delete's response"
   * - E2
     - "Clear" named the log clear, the bank clear after a core reset and the
       clear operation, so "start while busy, from ... the clear" could be
       read as refusing a start right after a log clear.
     - medium
     - The terms log clear and bank clear, used throughout.
     - bench run ``ecc``, phase "log cleared between the two probes of an insert walk"
   * - E3
     - A write accepted at the first ``aclk`` edge that samples ``aresetn``
       low: the request was said to be cleared at that very edge, so an
       accepted log clear could be dropped without a trace.
     - high
     - During an AXI reset the master keeps its valids low (AXI4, A3.1.2), so
       no write is accepted at that edge. A log clear accepted at ``c``
       acts, and its response is dropped at the first edge that samples
       ``aresetn`` low.
     - bench run ``axi_reset``, the phases "AXI reset sampled first at edge c"
   * - E4
     - The same at the first edge that samples ``rst_n`` low, and the first
       edge at which a transfer is accepted after either reset, were not
       given.
     - medium
     - "AXI4-Lite slave" of :doc:`interface` gives both edges.
     - bench runs ``core_reset`` and ``axi_reset``, the phases of a reset at or around edge ``c``
   * - E5
     - "The read returns the log before the clear" gave no value to compare:
       a read of ``ERR_LOG`` returns a sample taken one ``aclk`` edge earlier.
     - medium
     - A read accepted at the ``aclk`` edge of ``clk`` edge ``r`` returns the
       log as it stood after edge ``r - 3``, in both documents.
     - bench run ``axi``, phase "ERR_LOG read in the cycle of a clear, and one and two aclk edges after it"
   * - E6
     - Neither the width of the clear request nor the spacing of two accepted
       writes was given, so two log clears close together might act once.
     - low
     - The request is high for exactly one ``aclk`` cycle, and two writes are
       accepted at least three ``aclk`` edges apart.
     - bench run ``ecc``, phase "two clears of the log back to back"
   * - E7
     - The two new registers had no chain, length or reset value, and
       nothing required a reset after a scan shift, so a request left at 1
       by a shift could clear the log.
     - medium
     - "Scan" names the chain of each, one flop longer; both reset to 0, and
       both resets must follow a shift.
     - scan shift of the ECO database in sign-off run 003, and of top run 010 in sign-off run 004 (the ``aclk`` chain of 311 flops)
   * - E8
     - The specification said the log's contents were dropped but not that
       the location reads 0 after a log clear with no new slot.
     - low
     - "Error log" gives valid 0, location 0 and count 0.
     - bench run ``axi``, phase "ERR_LOG: the write that clears, and writes that change nothing"
   * - E9
     - "RTL freeze" named a patch file that does not exist and a floorplan
       section that did not exist.
     - low
     - Both references resolve.
     - a reading of both documents

Release 2.0 outline
-------------------

The outline of release 2.0, about three times as wide as tall, was read
against the requirements before the flow ran, by a reader with no part in
it, who took the changed sections of :doc:`floorplan` ("Outline", the grid
and the clocking) and the flow scripts and worked concrete cases with
numbers: pin slots per edge, the engine's wires to tile 0, the R15 window,
the clock trunk over the taller die and the drop per rail. Rows F1 to F8
are what it found. Nothing was run in that reading but small calculations.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Sign-off's power sources still listed release 1.0's 105 bumps of each
       net, so the north bank row would be fed from up to 96 um away, about
       3.5% of drop at 1.0 times by an estimate along the M9 straps, against
       the top's 2.1% share.
     - high
     - The sources are written again by ``scripts/ir_estimate.tcl`` on the
       2.0 floorplan, 147 bumps and 588 points of each net.
     - sign-off ``ir`` on top run 010 passed from the 588 points of each net, and the grid report found every point on an M9 strap of its net (sign-off run 004); the IR map at 1.25 times on the 2.0 top has not yet run
   * - F2
     - The bus channels lengthen each bank feed by about 15 um, which would
       bring the south banks' clocks 7 to 10 ps later and leave their
       earliest read register about 14 to 17 ps after them at FF, near the
       10 ps bound of R15.
     - medium
     - A ``BUFx4f`` stands ahead of every tile's leaf buffer, after the bank
       feeds branch off, so that each tile is clocked about 11 ps later at FF
       and 20 ps at SS.
     - flat timing of top run 010: every bank's earliest read register 31.4 to 124.7 ps after it (sign-off run 004)
   * - F3
     - :doc:`integration` still gave release 1.0's outline, pin regions and
       bump table, so a package built from it would miss 42 bumps of each
       net.
     - medium
     - The integration notes give the 2.0 outline, pin regions and bumps.
     - the integration notes' outline, pin regions and bump table against the LEF and the grid report of top run 010
   * - F4
     - The floorplan document both kept logic out of the outer bands and let
       cells use them beside the bank clock pins, and no blockage keeps
       logic out.
     - low
     - One rule in both sections: the bands take taps and fill, and no
       logic. The layout check fails on any other cell there, on the placed
       top in CI and on the final top.
     - layout check on the placed top in CI and on top run 010's final database (sign-off run 004): both bands hold no logic
   * - F5
     - The outline table put the clock trunk in the bus channel's repeater
       lane, while the trunk, tree and feed buffers stand 2 um from the tile
       edges, inside the strips kept for the bank nets.
     - low
     - The document says where the trunk stands. It stays 2 um from the
       tile edge, as in release 1.0, since its branches reach the tiles'
       corners.
     - the floorplan document, section "Clock trees"
   * - F6
     - Beside tile 0 the west column holds 1,452 um2 of the 2,065 um2 of
       logic, so the logic spans about 172 um, and the engine's far
       registers stand about 115 um from tile 0's pins, where release 1.0
       had 8.8 ps of flat setup.
     - low
     - The document states the span. No placement region was added.
     - flat timing of top run 010: setup +9.7 ps, hold +6.7 ps (sign-off run 004)
   * - F7
     - The outline section counted 119 pins on the south edge (54%), where
       it carries 127 (58%), and ``flow/top/config.mk`` gave release 1.0's
       west column figures.
     - low
     - Both corrected.
     - the outline section and ``flow/top/config.mk``; the layout check's pin regions on top run 010
   * - F8
     - The pending list, the README and "Differences from the plan" still
       gave the 4.07:1 ratio, and the IR budget 5.4 mA a bump.
     - low
     - The pending row is gone and the texts give the 2.0 figures. R14 is
       closed by the 2.0 outline.
     - ``signoff/pending`` holds no row, and the README and "Differences from the plan" give the 2.0 figures
