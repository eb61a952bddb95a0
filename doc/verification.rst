Verification plan
=================

Rubab-EMT is verified in layers. Two Murphi models check the maintenance
protocol for every ordering of events, a Python reference model fixes what the
design must return for every lookup and command, and a SystemVerilog testbench
runs the RTL of ``emt_top`` with its tiles and bank models. The sign-off command
then runs the same bench on the netlists, judges coverage and mutants, and
checks timing, layout and power. The project's own scripts cover what sign-off
leaves out: the scan chains, unknown values after reset, timing across the
hierarchy and the floorplan rules. Each failing case found when the plan was
reviewed, items R1 to R15, S1 to S3 and V1 to V3 of :doc:`design_review`, is
covered by one of the runs or checks.

Testbench
---------

The bench ``emt_tb`` (``tb/emt_tb.sv``) drives ``emt_top`` through its ports
and sees nothing inside the design but the banks. Its bank model
(``tb/models/fakeram7_256x256.sv``) returns unknown data after a write or an
idle cycle, as the macro does, and lets the bench preload a table image, flip
bits in a word and hold bits stuck. It also copies every word that it stores
and counts every read with its address, so that the bench can follow the
probes, which the ports do not show. The bench keeps its own
reference of the hash, the Hsiao code and the table in ``tb/emt_tb_pkg.sv``,
which checks itself against the CRC of the all-zero key (0xBE9DD10F) before
each run starts.

In every run the bench checks:

* that each key gets its result 50 cycles later with its tag, and that every
  result field is 0 while ``res_valid`` is low;
* hit, action, occupancy and error flag against the bank contents as each
  stage read them, and for keys near a BIST against some set of serviced
  stages;
* that every key stored throughout a command hits with its action while the
  command moves entries, which is the drain rule seen from the port;
* after each command, the result, the moves, ``CYCLES``, ``ERR_LOG`` and the
  whole table in the banks against the expected table;
* the AXI4-Lite handshake rules before every rising edge of ``aclk``, with
  no ready high at an edge that samples ``rst_n`` low, no transfer accepted
  at an edge that samples ``aresetn`` low, no ready high at the edge after
  one that samples either reset low, and ``axi_bvalid`` and ``axi_rvalid`` low
  after an edge that samples ``aresetn`` low (AXI4, A3.1.2). The bench's
  master keeps its valids low during an AXI reset, as A3.1.2 requires, and
  the bench fails if it does not;
* after every command, that ``STATUS`` shows the moves of the last insert,
  through core resets, aborts, deletes and BIST, and that ``CYCLES`` is at
  least one probe's 23 cycles;
* that each tile reads its four banks at a key's candidate words in the
  key's own slot, and reads them in an idle slot only for a probe. Every tile
  must run each probe of an insert or delete once and in order, at the
  candidate words of the key that the expected table says is probed (the new
  key, then each displaced entry), so an engine that designates another
  victim probes another key and fails;
* after each insert with moves, that the banks hold each displaced entry in
  the slot one step along its path and the entry before it in its old slot.

Core resets are judged by the rule in section "Clocks and resets" of
:doc:`specification`, with the edges of ``clk`` numbered from the first that
samples ``rst_n`` low. For every core reset the bench requires each key due
after edges 0 to 6 to get its correct result, ``res_valid`` to stay low from
edge 7 until the result of the first key taken after the reset, and that key
to get its result, and it logs the counts. A reset with no key due after edges
0 to 6, or with no key after it, fails the run.

Every run starts with a core and AXI reset and checks the clear that follows.
A watchdog ends each run at about twice the cycles it needs. A run passes when its last line is
``BENCH PASS``. You run all of them with ``make bench``, which calls sign-off
with the bench group only.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
     - Review items
   * - ``workload``
     - 512 cycles of keys at full rate (figure ``lookups_per_cycle``), then a
       preloaded table and 4,000 cycles of keys in 15 cycles of 16 with
       inserts, deletes and updates back to back. Sign-off takes the power
       workload from this run.
     -
   * - ``insert8``
     - eight-move inserts with victims from banks 0, 18 and 30 (wrapping to
       bank 5), an insert into a full neighbourhood, and a two-move insert
       whose free slot is in the first victim's bank (figure
       ``insert8_cycles``, limit 1,000), then walks of up to eight moves,
       built from the victim pointer so that each reaches the first pair
       whose entry was not yet displaced. By the end of the run both slots of
       every bank must have had an entry displaced, as the banks show after
       each move (about 8,800 cycles)
     - R2, R6, S1, V1
   * - ``bist``
     - BIST with a key in every cycle, lookups in the empty table afterwards,
       BIST with a stuck bit in stage 5 bank 2, after which ``BIST_FAIL``
       must read bit 22 alone, also after an AXI reset, then BIST with a stuck
       bit in stage 0 bank 3 only, during which ``BIST_FAIL`` still reads bit
       22 and after which it reads bit 3 alone, so that the BIST start clears
       the fail bits of the run before. ``BIST_FAIL`` must still read bit 3
       after an insert and a delete and 0 after a core reset. BIST without a
       fault, insert and delete follow (figure ``bist_cycles``, limit 5,000)
     - R5, R10
   * - ``table``
     - inserts, updates, deletes of present and missing keys, every
       delete and rewrite of one slot beside a used or empty other slot, and
       a key preloaded with one action in two slots (both slots of one word,
       two banks of one stage, two stages), whose update and deletes must
       take the first copy in candidate order and then the second. Two more
       keys are held twice through the bank models, with different actions.
       One is inserted again while its copy reads uncorrectable (a double
       error), the other while its copy reads as another key (one key bit and
       its three check bits flipped), and the copy is then repaired, so the
       repaired copy comes second in the first case and first in the other.
       Lookups, the update and the two deletes must each take the first copy,
       and after the first delete the second. Last, a key is held twice with
       its older copy repaired after an uncorrectable read, and an insert
       displaces the newer copy while the displaced key's probe designates
       the older one. That probe returns no word, so the insert must end
       "full" with 0 moves, two probes and no bank word changed, and the
       newer copy must still serve the key
     - R1, V3
   * - ``collide``
     - keys colliding in stage 0, banks 0 to 2, commands at each of the 16
       idle-slot phases, updates of keys in stage 0 whose probe reaches tile 0
       after the other tiles have finished theirs, random idle slots with one-
       to three-move inserts, and a command held by a full key stream
     - R1, R2, R6
   * - ``ecc``
     - single errors in each field corrected silently, double errors setting
       the error flag, delete, rewrite, insert and move beside an
       uncorrectable slot, an uncorrectable slot reused, a stuck check bit
     - R3, R7, S2
   * - ``core_reset``
     - core resets in mid-command with a write response held, one-cycle
       resets on and between ``aclk`` edges, a three-cycle reset between and a
       60-cycle reset on ``aclk`` edges with keys at full rate in a loaded
       table, starts and key writes during the clear, the victim pointer back
       at 0; transfers offered to the first edge of a reset and to ``aclk``
       edge 1 of a one-edge reset between ``aclk`` edges; ten one-edge resets
       during a delete of a key in stage 7, 5, 3 or 1, each followed by a
       command on the cleared table; an insert with four moves reset at each
       of eleven edges around its end
     - R4, R5, R9, S3
   * - ``axi_reset``
     - AXI resets in mid-command and with the engine idle, a start in the
       first cycle after the reset, transfers offered before the reset and
       withdrawn with it, responses waiting at it
     - R8
   * - ``axi``
     - the register map, unused and read-only addresses, byte strobes, a
       write with one channel only, refusals while busy, a read and a write
       of one register together, a ``STATUS`` read with a start, responses
       held by the master, reads and writes of unused addresses across the
       whole address space, and a write whose channels change right after
       its handshake
     -
   * - ``ecc_sweep``
     - a full table with one flipped bit in every slot, so that each of the
       128 positions of every slot of every bank is looked up once or twice
       and must hit exactly, then double errors at spread bit pairs
     - R3
   * - ``first_free``
     - keys placed so that the first free candidate lies at each of the 64
       positions in turn, inserts that must land exactly there, under bursts
       of keys that keep probes and writes pending in every tile
     - R2
   * - ``chain_wait``
     - two updates of keys in stage 0 and two inserts into stage 0 whose
       response from tile 1 reaches tile 0 before tile 0 has had an idle
       slot for its own probe. The run measures the delay from the ``CTRL``
       write to the probe's read of tile 0's banks once with every slot idle,
       where tile ``k`` must read one cycle after tile ``k - 1``, and places
       the idle slots from it. Each tile must read its banks in its planned
       slot. Tile 1's response is in its response register at the latest
       four cycles after its bank edge, and tile 0 takes its idle slot two
       cycles before its own bank edge, so the first must come before the
       second in each case. The result, the written stage 0 slot and the
       table must be those of stage 0
     - R2

The ``fill`` run is left out of the sign-off list, because gate-level
simulation repeats every listed run. It inserts fresh keys into the empty
table, with no lookups, until the first insert ends "full", and prints the
number of inserts and the entries stored then, also as a share of the 16,384
slots. You run it with ``make fill-run`` (``scripts/fill_run.sh``), which
builds the bench with Verilator at ``-O2`` and ends with ``FILL PASS`` or
``FILL FAIL`` and the figures. The occupancy at the
first full insert must reach a floor of 99.0% (``--min-percent``). The floor
is a regression limit below the 99.55% measured with the current victim rule,
not a requirement of the specification.

Of the counterexamples that the protocol models found, the
drain one is covered by the drain check in ``insert8`` and ``collide``, whose
move paths include moves to earlier stages. The chain one, a response passed on
before a tile's own probe, is aimed at by ``collide``. It updates keys stored in
stage 0, bank 0, with idle slots six cycles apart that let tiles 1 to 7 run
their probes together, and the next idle slot at tile 0 24 cycles after the
last of them. The delay from the ``CTRL`` write to the probe at tile 0 is not
specified, so the last slot is placed at each of 24 offsets from the write.
For any delay below 24 cycles, tile 0 has just missed that slot at one of the
offsets. Every update must end "updated" with 0 moves and the new action in
place. ``chain_wait`` makes the case on purpose and times it from the bank
reads.

The bench runs in Verilator, which has two states, so an unknown value from a
bank cannot be seen there. The four-state reset simulation below covers it.

The stage tile has no bench of its own. Its sign-off runs every run of this
bench with the tile at ``dut.u_tile_0``.

Two of the tile's mutants survive every run of this bench. Section "Surviving
tile mutants" below explains why no run at the top's ports can catch them.

Reference model and vectors
---------------------------

``model/emt_model.py`` computes what the design returns for every lookup and
command, written from :doc:`specification` in plain Python without timing. It
covers the key CRC, the 32 bank indices, the Hsiao code, lookups with
occupancy and error flag, insert with the victim walk and the word store,
delete, the clear, March C- over banks with stuck-at and coupling faults, and
the error log. Its self-tests (``make model-test``) check the CRC of the
all-zero key, that the bank polynomials are the irreducible ones and pairwise
coprime, the index against a plain polynomial remainder, single and double
errors, the scenario's moves and full inserts, March C- against stuck-at and
coupling faults, and that the committed vectors equal what the generator
writes.

``model/gen_vectors.py`` writes the vectors to ``tests/cases/`` from a fixed
seed (``make model-vectors``):

.. list-table::
   :header-rows: 1

   * - File
     - Records
     - Content
   * - ``hash.hex``
     - 256
     - a key, its CRC and its 32 indices
   * - ``hsiao.hex``
     - 368
     - a codeword, an error mask and the expected syndrome, status and slot
   * - ``scenario.hex``
     - 182
     - inserts, deletes, BIST and lookups from the empty table, with their
       expected results, including an eight-move insert and a full one

The record formats are given in the model's guide, "Reference model and
protocol models". The bench does not read these vectors yet. It relies on its
own reference, so the model and the bench agree only through the
specification until a run reads them.

Protocol models
---------------

The two Murphi models check the maintenance protocol, which the Python model
does not time. You run them with ``make model``, which needs ``rumur`` and gcc
and writes its logs to ``build/model/``. Each configuration is the model with
one or two constants changed.

The chain model has the engine and three tiles, each reading one word of two
slots whose contents are chosen freely, and moves every message one hop at a
time in any order. The pipeline model runs cycle by cycle over two stages of
one bank of two words of two slots, with five keys and six cycles a stage, and
follows one lookup at a time through both stages.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Expected
     - Result
     - States
     - Time
   * - ``chain``
     - no error
     - no error
     - 782,706
     - 18 s
   * - ``chain-no-wait``
     - counterexample
     - "probe response misses a stage"
     - 21,838
     - 1 s
   * - ``chain-two-outstanding``
     - counterexample
     - "only one probe or write is outstanding"
     - 31
     - 1 s
   * - ``pipeline``
     - no error
     - no error
     - 3,650,276
     - 178 s
   * - ``pipeline-drain-minimal``
     - no error
     - no error
     - 3,540,740
     - 172 s
   * - ``pipeline-drain-below-minimal``
     - counterexample
     - "a present key misses"
     - 2,329,997
     - 88 s
   * - ``pipeline-drain-rule-minus-one``
     - no error
     - no error
     - 3,623,492
     - 181 s

The figures are from one run on two threads, with the victim rule that toggles the slot bit at the pointer's wrap, which doubled the pipeline model's states. The drain rule
``6 * (|a - b| + 1)`` of the specification is safe but not tight. A lookup can
miss only when the new copy lies in an earlier stage than the old one, and the
smallest safe drain is then ``6 * (a - b) - 1`` cycles. The chain model shows
that each tile must hold the response until its own probe has merged (R2), and
that the engine must keep one probe or write outstanding.

Coverage and mutants
--------------------

Sign-off judges the bench by coverage and by mutants of the RTL, both from the
sources alone. All runs together must reach 90% of the lines and of the
branches, and ``coverage/uncovered.txt`` in the sign-off output lists what was
missed. A mutant inverts or sticks one bit of an operator, condition, constant
or register, or drops a reset. The runs must catch 26 of 30 mutants drawn over
all modules and 14 of 20 in control logic, and a mutant is caught when a run
fails or hangs. You run the mutants with ``make mutants``. In sign-off run 002
both checks pass at both levels: coverage 100% of lines and branches, the top's
mutants 30 of 30 and 20 of 20, and the tile's mutant items pass with the two
survivors below.

Surviving tile mutants
----------------------

The tile's mutant check leaves two survivors, numbers 4 and 13 in its
``mutants.csv``. Neither can be seen at the top's ports. Sign-off's proof
cannot replace them, because it takes the tile alone with free inputs, and
both show there.

Mutant 13 resets bit 3 of the tile's fail bits to 1 instead of 0. Section
"BIST" of :doc:`specification` requires ``BIST_FAIL`` to read 0 after a core
reset, and two runs read it between a core reset and the next BIST. The
``bist`` run reads it in the phase "fail map kept through commands, cleared by
a core reset", and the ``axi`` run in its phase "identification, read-only and
unused addresses", after the reset at its start. The top does not show the
tile's fail bits at those reads. A tile adds its fail bits to the response word
only when it merges the response to a collect. The BIST controller copies that
word into its fail map only while it waits for the collect that it sent, and
``BIST_FAIL`` reads the map as sampled on ``aclk``. A core reset sets the map
to 0 and returns the controller to idle, whatever the tiles hold. A collect
comes only at the end of a BIST run, about 2,560 cycles after the BIST start,
which travels ahead of it on the same request chain and clears all four fail
bits. Tile 0 and the controller take ``rst_n`` through one register each and
leave the reset at the same edge, so every collect after a reset of the tile
follows a start sent after that reset. The scan inputs reach no flop in the
RTL, and ``scan_en`` only opens clock gates, so they change none of this. No
sequence of inputs at the top's ports can therefore observe the reset value,
and at the tile's ports no sequence can that keeps the controller's order of
start, march and collect.

Mutant 4 ties the test enable of the clock gate of bank 2's read register to 1,
so that this register loads in every cycle. Section "Tile pipeline" of
:doc:`specification` says that a read register loads only when its bank was
read in the cycle before, never after a write or an idle cycle. The mutant
breaks that rule, but only an assertion inside the tile could see it, for
example that bank 2's read register keeps its value after every cycle in which
the tile's read enable ``t2_read`` is low. The bench may not reach inside the
design, and the RTL is frozen (section "RTL freeze" of :doc:`specification`),
so no such assertion exists.

At the ports the mutant is equivalent under the engine's order of operations.
The read register feeds only the correction of its two slots, whose registers
load when a serviced key or a probe is in T3, and the BIST compare, which acts
when a BIST read is in T3. A serviced key and a BIST read always had a read as
their bank cycle. A probe is the one exception, because it keeps its place in
the pipeline when a clear or BIST write takes its bank cycle. The engine sends
no clear or BIST operation while a probe is outstanding, since it waits for
each probe's response and clears only after a core reset. So whenever the
register's value is used, it was loaded from a read in the cycle before, in the
design and in the mutant alike, and every extra load is overwritten before
anything uses it. The bank pins do not change either. Sign-off's proof may send
a clear right behind a probe, because the tile's inputs are free there. The
probe then takes bank 2's word from the read register, which holds the last
read in the design and the data after the clear's write in the mutant. The
proof's log reports the two tiles as not equivalent, and no other analysis of
sign-off set the mutant aside, so it stays a survivor.

These conclusions come from reading ``emt_tile``, ``emt_tile_response``,
``emt_bist``, ``emt_engine``, ``emt_top``, ``emt_axi`` and the bench, and from
the sign-off proof logs. The order of operations of the engine and the BIST
controller is read from their RTL and not proved.

``make tile-mutant-probe`` shows both mutants at the tile's ports. It plants
each mutant in its own copy of ``rtl/emt_tile.sv``, and drives the design, the
two mutants and an unmutated copy from the same inputs with ``stage_id`` 7
(``tests/cases/tile_mutant_probe_tb.sv``), comparing every output in every
cycle. It passes only when each directed case shows its mutant, the
unmutated copy never differs, and the random runs show no difference:

* A collect sent right after the reset with no start shows mutant 13 at
  cycle 13, in bit 31 of the collect response's word.
* A probe with a clear sent in the next cycle shows mutant 4 at cycle 387:
  the design returns the victim and the mutant a free slot. The clear
  repeats the probe's victim fields, since the tile takes them from the
  latest record in T5, and with zeroed fields the design also returns no
  victim.
* Five runs of random keys, bank words, probes, writes, clears, BIST runs
  and resets, in the order of the engine and the BIST controller with at
  least 16 cycles after each response, 150,235 cycles in all, show no
  difference for either mutant.

The whole target takes about 26 s, and with ``--unplanted 4`` or
``--unplanted 13`` (a copy with no edit in place of that mutant) it fails.
The random runs are a sample of the engine's order as the bench models it,
not the engine itself, and 32 of about 1,600 of their probes end at a victim.
The bank model returns the written word after a write, so the free slot
that mutant 4 returns follows from that model. Verilator starts every
register at zero in all copies, so unknown values are not followed, and
``scan_en`` is held at 0.

Mutant 13 was also planted in a copy of the top's RTL and run through the
twelve bench runs, with monitors on tile 0 and the BIST controller in
``bist`` and ``axi``. Those runs were made outside the repository and cannot
be repeated from it.

Gate-level simulation
---------------------

Sign-off runs every bench run on the synthesised netlist and on the final
netlist, from three random starts and from all ones, with cells taken from
their Liberty views and no delays. ``scan_en`` is held at 0. The banks use the
bench's bank model at both levels. At the tile level the same bench runs with
the tile's netlists in place of its RTL.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - Check
     - Run by
     - Checks
     - State
   * - Floorplan check
     - ``make floorplan-check`` (``scripts/check_floorplan.py``)
     - on the placed tile: die and core as set, 2:1, routing on M2 to M6 and
       no wire above M6, at most 62% utilization, 2 um margins on the west
       and east, every cell placed in the core, every pin on its edge and
       layer, supply pins on M6, pins two tracks apart, east pins level with
       their west partners, every flop a scan flop with SE on ``scan_en``,
       eight whole chains with every scan flop on exactly one, lengths within
       one
     - written, passes on the tile placement
   * - IR estimate
     - ``make top-ir-estimate`` (``scripts/ir_estimate.tcl``)
     - static drop of the top grid on both rails at 1.0 and 1.25 times the
       planned power, and the bump feed points for sign-off
     - written, see :doc:`floorplan`
   * - Scan shift simulation
     - ``make scan-shift`` (``scripts/scan_shift.py``)
     - writes each level's netlist from its database, builds cell models from
       the kit's Liberty, traces every chain from ``SI`` to ``QN`` across the
       tile boundaries, and shifts a pattern longer than the longest chain
       through all chains at once in Verilator; the traced and simulated
       lengths must agree, every scan flop must be on exactly one chain, and
       no chain may mix clocks
     - see the run records; fails as it should on a copy of the netlist with
       one chain's ``SI`` tied, two ``SI`` nets swapped or one ``SE`` tied low
       (``--break-chain``)
   * - AXI4-Lite paths
     - ``make axi-paths`` (``scripts/axi_paths.py``)
     - synthesizes the slave alone and flat with Yosys, and walks the gate
       graph from every AXI4-Lite input, ``aresetn`` included, through
       combinational cells to the AXI4-Lite outputs (AXI4, A3.1.1)
     - passes in CI; fails as it should on release 2.1's slave, naming the
       three readies behind ``aresetn``
   * - Four-state reset simulation
     - ``make reset-sim`` (``scripts/reset_sim.py``)
     - elaborates the top RTL with yosys into a netlist that Icarus can read,
       runs it from unknown flops and bank words through both resets, keys at
       full rate and reads of ``STATUS`` and ``ID``, and checks in every
       cycle after the release that no control output is unknown, that
       every ``res_`` field is known and 0 while ``res_valid`` is low, and
       that keys taken during the clear return 0 (R5)
     - passes: 989 and 541 cycles checked, no unknown output; fails as it
       should with the reset of ``axi_rvalid`` or ``axi_bvalid`` removed
       (``--drop-reset``)
   * - Flat timing
     - ``make flat-timing`` (``scripts/flat_timing.sh``, ``scripts/flat_timing.tcl``)
     - links the top's final netlist with the tile's in all eight copies, joins
       the top's parasitics and each copy's into one flat SPEF
       (``scripts/flat_spef.py``), in which a net that crosses a tile's edge is
       one network of both parts, and times func and shift at SS and FF in one
       OpenSTA session each; reports setup and hold, the worst paths
       of the whole design and across the tile boundary, the worst hold inside
       a tile, and the 10 to 200 ps window between bank and tile
       read-register clocks (R15). The port budgets count from the register
       nearest the mean clock arrival at the top's own registers, as sign-off
       of the top counts them, and not from the mean with the tiles'
       registers
     - see the run records; fails as it should without parasitics or with a
       file that is not SPEF, and the join fails on a top SPEF that names no
       tile copy
   * - Layout check
     - ``make layout-check`` (``scripts/check_layout.py``)
     - on each level's final database: utilization without taps, fill and
       decap (62% for the tile), SLVT share (25%), signal layers (M6 in the
       tile, M7 at the top), outline and aspect ratio, tile channels (10 um),
       tile and bank placement, and the clock arrival at port registers and
       at all registers at SS
     - see the run records; fails as it should with tightened limits or a
       tile moved by 3 um
   * - Tile clock pins
     - ``make tile-clock-pins`` (``scripts/tile_clock_pins.tcl``)
     - holds each tile's ``clk`` pin on the top's final database to 60 ps of
       slew at SS with the extracted wires, since sign-off judges register
       clock pins only
     - fails as it should on release 1.0's top, whose tile 0 pin reads
       72.0 ps
   * - Tile mutant probe
     - ``make tile-mutant-probe`` (``scripts/tile_mutant_probe.py``)
     - plants the tile's two surviving mutants in copies of the tile and
       compares every output of the design, both mutants and an unmutated
       copy in every cycle, on two directed cases and five random runs
     - see "Surviving tile mutants"; fails as it should with either mutant
       left unplanted
   * - IR map at 1.25 times peak
     - ``make ir-map`` (``scripts/ir_map.tcl``)
     - solves the top's grid from the bumps and the tile's from its M6 pins
       at 1.25 times the peak workload's planned power, adds the worst drops
       of both levels per rail against 3%, and draws the drop on M7
     - see the run records; fails as it should with a tightened limit or a
       bump off its straps

Sign-off times the top by the tile's Liberty view and does not judge flat
timing, so only the flat timing check shows paths inside a tile against the
top's clock tree. The floorplan check covers the placed tile in CI, and the
layout check both final databases, the top's aspect ratio included. On a
copy of the placed tile with one pin moved to the north edge and
the top routing layer set to M7, the floorplan check fails three checks, as it
should.

Sign-off
--------

You sign off the tile first and then the top, from the project's root:

.. code-block:: sh

   signoff run signoff/emt_tile.toml
   signoff run signoff/emt_top.toml

The top's check ``levels`` needs a passing tile run on the same GDS and RTL.
The limits that sign-off holds the design to are:

.. list-table::
   :header-rows: 1

   * - Limit
     - Tile
     - Top
   * - Static IR drop at the power workload
     - 0.3%
     - 2.1%
   * - Top signal layer
     - M6
     - M7
   * - Top supply layer
     - M6
     - M9
   * - Bench goals
     -
     - ``lookups_per_cycle`` at least 1.0, ``insert8_cycles`` at most 1,000,
       ``bist_cycles`` at most 5,000

``make early`` runs the constraint and tap checks on the placed tile and the
synthesised top before routing. On the tile placement it passes the lock,
placement, exceptions, constrained and sdc checks. The bump feed points that
``scripts/ir_estimate.tcl`` writes stand in the ``[power]`` section of
``signoff/emt_top.toml`` (``sources.VDD`` and ``sources.VSS``), so that
sign-off feeds each supply from its bumps and not over all of its M9 pins,
which shows too little drop.

The bench goals are measured in every sign-off run; their figures and runs
are in the README's targets table, and each sign-off run's figures in
``runs/signoff.csv``.

Timing exceptions inside one clock
----------------------------------

Sign-off's ``exceptions`` check passes the top's four exceptions for their
reasons and paths, and leaves three to the project, since it proves no
multicycle path and no false path inside one clock:

* the false setup path to every scan flop's ``SI`` in mode func
  (``emt_top_func.sdc``, "Leave the scan inputs' setup to mode shift"). It
  rests on no flop capturing ``SI`` while ``scan_en`` is 0. Sign-off's
  ``rtl`` and ``equiv`` checks compare every register's next state with
  ``scan_en`` held at 0, by proof where they pass, so a pass of either shows
  that no register's next state depends on ``SI`` in that mode.
* the multicycle setup and hold from ``rst_n`` to the three readies (two
  lines, "Launch rst_n's path to the readies at the aclk edge"). They rest
  on the integration rule that ``rst_n`` changes only within 180 ps after a
  rising edge of ``aclk`` (integration guide, Resets). No bench assertion
  checks that rule, because the bench also drives single-edge resets between
  ``aclk`` edges to test the block's own handling of them; this exception is
  listed as open in the README.
