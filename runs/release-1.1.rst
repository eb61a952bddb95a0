Release 1.1 run: the ECO top under the release bars, equiv open with an own proof standing in
==============================================================================================

The databases are those of ECO run 003 (flow of commit ``63d4ea6``) on
release 1.0's top and tile, rebuilt from an empty ``build/`` at ``1f16eba``
(see the ECO run record). The sign-off command is version 1.6d throughout.

Equiv tried again
-----------------

``signoff run signoff/emt_top_eco.toml --only equiv -j 4`` at commit
``927ecc0``, before any change (404 s)::

    OPEN  equiv        5 of 6 items passed, 404 s
            error registers: 86 of 3572 registers' next states are undecided: u_engine.g_level[0].word_q[120], ...

Its ``points.txt`` lists the same 86 registers as run 003's, line for line:
check bits among bits 120 to 126 and 248 to 252 of ``word_q`` in the
engine's nine levels and of ``req_data``. The check's script is the same
(``&fraig -x -C 50000; &sat -a -z -C 50000``).

Tried a third time at commit ``7694dc6`` (signoff 1.6d, ``--only equiv -j 4``,
353 s)::

    OPEN  equiv        5 of 6 items passed, 353 s
            error registers: 86 of 3572 registers' next states are undecided: u_engine.g_level[0].word_q[120], ...

Its ``points.txt`` equals the release run's, line for line.

On that ``points.txt`` and ECO run 003's two synthesized netlists,
``scripts/eco_cone_count.py`` counts what taking those registers' cones from
the fresh synthesis into the ECO would cost::

    eco cone count: 86 registers
    eco cone count: new netlist: 1157 gates in their cones, 356 used by no other register or output
    eco cone count: old netlist: 965 gates in their cones, 310 used by no other register or output

It is not done: five times the change's own 209 gates, on the engine's
timing paths, for no change of function (the verification plan,
"Equivalence of the ECO").

The own proof
-------------

``make eco-equiv-own`` (``scripts/eco_equiv_bdd.py``, commit ``bdbebdc``) on
that ``points.txt``, ECO run 003's ``6_final.v`` and the patched RTL's
synthesis::

    eco equiv: 86 registers from .../equiv/points.txt; held: scan_en = 0
    eco equiv: 106 points: 86 D pins and the enables of 10 clock gates
    eco equiv: miter: 496 inputs (252 macro, 244 state), 3806 nodes, 106 outputs
    eco equiv: random simulation (4096 patterns): 0 of 106 points differ
    eco equiv: PASS: 106 of 106 points proved equal by BDD, 0 differ (7 s)
    eco-equiv-own: PASS: the wrong pairing failed on its 2 differing D pins

The miter holds 5,849 AND nodes after structural hashing, and ABC's
``collapse`` turns all 106 outputs into the constant 0. Each D pin depends on
up to 129 tile response bits. On ``tests/cases/eco_equiv_swapped.txt``
(check bits 120 against 121, 248 against 120, and 122 against itself) the
script fails on the two wrong pairs and proves the third. In CI, ``make
eco-equiv-cases`` passes a balanced parity tree against a chain of another
structure and fails the chain with one gate inverted, on its D pin alone.

What the proof leaves to the sign-off check: every other register, the
outputs, resets, clock sources and macros' inputs, all of which ``equiv``
proves (5 of its 6 items pass). It compares each pair of registers, not the
whole design.

Release run
-----------

``signoff run signoff/emt_top_eco.toml --release -j 6`` in a clean clone of
``bdbebdc`` with the locked limits beside it and ``build/`` linked to the
build above, 55 minutes::

    PASS  frozen       7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed, 3290 s
    ERROR equiv        5 of 6 items passed, 858 s
            error registers: 86 of 3572 registers' next states are undecided: ... [open: tool: ...]
    PASS  goals        10 of 10 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF FAIL emt_top_eco (not signed off): 30 passed; failed: equiv; not applicable: antenna, rebuilt, faults

The release bars allow no open item, so the pending row does not stand there,
and 1.1 is not signed off. Every other check passed at the release bars,
with the figures of ECO run 003 (``record`` 19 of 19 against
``runs/signoff.csv``): setup +21.5 ps and hold +3.2 ps, 11,218 cells at
synthesis, 406.61 mW at the bench workload.

.. list-table::
   :header-rows: 1

   * - Check group
     - Items
   * - lock, design, bench, coverage, mutants, gatesim
     - 1, 14, 16, 3, 2, 24 passed
   * - size, equiv, rtl, structure, crossings
     - 2 passed; 5 of 6 (registers undecided); 7, 7, 2 passed
   * - frozen, placement, macros, grid, routing, power, ir, drc, lvs
     - 7, 4, 11, 7, 6, 4, 2, 3, 7 passed
   * - corners, parasitics, slack, clocks, electrical
     - 11, 3, 36, 16, 13 passed
   * - sdc, constrained, exceptions, levels, goals, record
     - 21, 19, 3, 1, 10, 19 passed

Not applicable, as the command gives: antenna (the kit has no antenna
rules), rebuilt (no view is listed) and faults (none listed).

Tile
----

The tile is release 1.0's. ``signoff run signoff/emt_tile.toml --release`` in a
clean clone of ``1f16eba`` (whose tile files equal release 1.0's),
on the tile rebuilt from empty at 8 threads::

    PASS  lock         2 of 2 items passed
    PASS  slack        30 of 30 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS emt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with setup +4.1 ps and hold +8.8 ps, 22,458 cells at synthesis and 18.28 mW
at the bench workload, as tile run 006.

Equivalent mutants proved
-------------------------

``make eco-mutant-proofs`` (``scripts/eco_mutant_proofs.py``) on the patched
copies, SymbiYosys with ABC's PDR::

    mutant proofs: mutant 31 rtl/emt_axi.sv:231 [lose the reset of clear_q]: PASS, as it should (proved equivalent)
    mutant proofs: mutant 41 rtl/emt_engine.sv:424 [lose the reset of clear_seen_q]: PASS, as it should (proved equivalent)
    mutant proofs: mutant 43 rtl/emt_engine.sv:424 [1'b0 to 1'b1]: PASS, as it should (proved equivalent)
    mutant proofs: mutant 38 rtl/emt_axi.sv:232 [clear_q input stuck at 1]: FAIL, as it should (must differ)
    mutant proofs: mutant 42 rtl/emt_engine.sv:424 [drop !]: FAIL, as it should (must differ)
    mutant proofs: error log properties patched: PASS, as it should
    mutant proofs: error log properties without-saturation: FAIL, as it should
    mutant proofs: error log properties clear-keeps-count: FAIL, as it should
    mutant proofs: PASS: 3 of 3 listed mutants proved equivalent, 2 of 2 caught mutants found to differ, error log properties 3 of 3 as they should

The three mutants that the ECO's mutant run leaves alive are thereby proved
equivalent, not only argued: the engine's two with every input of their
block free, the AXI one within its whole module. A block that ends before
the error log fails the script's check that the block's signals leave it
through output ports alone.

The error log's properties (``tests/cases/error_log_properties.sv``, from the
specification's "Error log") hold on the patched log block with its inputs
free, saturation at 65,535 included. Without the saturation they fail at
step 32,770, and with a clear that keeps the count at step 3.

Equivalence of the ECO
----------------------

This section and the next stood in the verification plan while release 1.1
was the branch's top.

The ECO's sign-off proves its final netlist against a fresh synthesis of the
patched RTL (``files.synth``). Synthesis maps unchanged logic differently
once any of it changes, and the ECO keeps release 1.0's gates for every cone
that the patch did not change, so the two netlists hold the same functions in
other structures. The check's SAT sweep (ABC ``&fraig`` and ``&sat`` with a
conflict limit of 50,000, which ``patience`` does not raise) decides all
registers but 86: check bits among bits 120 to 126 and 248 to 252 of the
engine's slot words and request data, each an XOR tree over up to 129 bits
of the tiles' responses. Parity trees of differing structure share no
internal equivalences, and resolution needs effort exponential in their
width, so these stay undecided at any limit that a run can afford. BDDs
represent parity in linear size.

``signoff/pending`` keeps the item as a fault of the command, and
``make eco-equiv-own`` stands in for it. It reads the check's
``points.txt``, refuses any line that is not an undecided register, and for
each register builds the cones of its D pin and of the enable and test
enable of the clock gate that clocks it, on both sides, from the cells'
Liberty functions. Registers (by name, a QN pin as the inverse of the
state), tile and bank outputs and ports are the cones' inputs; ``scan_en``
is held at 0, as the check holds it. A miter of the two sides goes to ABC,
which collapses it into BDDs with variable reordering; each output must
become the constant 0. A random simulation of 4,096 patterns runs first, and
a difference that it finds and the BDDs do not fails the script. The clock
paths are compared by name: each register must be clocked from the clock
gate of the same name on both sides, through buffers alone. Resets, the
clocks' sources and every other register rest on the sign-off check.

The stand-in proves one register of each pair against the other, not the
whole design; it would not see a register that the check passed wrongly. It
fails on ``tests/cases/eco_equiv_swapped.txt``, which pairs check bits of
different positions, and CI runs it on ``tests/cases/eco_equiv/``: a parity
of eight registers as a balanced XOR tree against a chain of XOR and XNOR
gates behind scan flops, a buffer and a clock tree buffer, which must pass,
and the same chain with one XNOR made an XOR, which must fail on the D pin
alone.

One way round the check was weighed and not taken: to treat the 86
registers as changed and bring their cones from the fresh synthesis into the
ECO, so that both sides hold the same XOR trees. Counted by
``scripts/eco_cone_count.py`` (the ECO's own cone walk) on the two
synthesized netlists of ECO run 003 and the check's ``points.txt`` of the
third try in the release 1.1 record, those cones hold 1,157 gates in
the fresh synthesis (356 of them used by no other register), and 965 in
release 1.0's netlist, 310 of which would die. That is an edit five times
the size of the change's own 209 gates on timing paths of the engine's
levels, to change no function, made only so that a weaker proof would
decide. The ECO keeps release 1.0's gates there, and the item stays open as
a fault of the command.

Mutants of the log clear
------------------------

Release 1.1's log clear is judged by its own mutant run as well as by
sign-off's draw over all modules. ``scripts/eco_mutants.py`` reads the lines
that the RTL patch in ``eco/`` adds and makes every one-bit mutant of them:
swapped and dropped operators, inverted conditions, constants set to all ones
or with a bit flipped, one-bit operands stuck, registers held or stuck, and
lost or inverted resets. Each mutant is planted in a copy of the patched RTL
and runs all 12 bench runs, as sign-off builds them. You run it with:

.. code-block:: sh

   make eco-src
   python3 scripts/eco_mutants.py

The patch gives 72 mutants. With the bench cases of the patch, 69 are caught
and three survive. The first run, before the cases for a clear without a
handshake, left a fourth survivor: the write commit stuck at 1, which takes a
clear from the bus's idle values. The ``axi`` run now holds the clear's
pattern on an idle bus and behind a held write response, and catches it.

The three survivors only change state during a reset, and are listed with
their reasons in ``tests/cases/eco_mutants_equivalent.txt``. The mutant run
reports them as argued equivalent, and fails if one of them is caught or if
an entry names no mutant; the proofs below settle them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run can see it
   * - ``clear_q`` loses its reset
     - No write is accepted while ``reset_q`` is low, so the register loads 0
       at the first ``aclk`` edge of any AXI reset.
   * - ``clear_seen_q`` loses its reset, or resets to 1
     - A core reset empties the log. A clear taken or skipped in the first
       ``clk`` cycle after the reset leaves the same empty log, and a slot that
       arrives in that cycle is logged on it either way.

``make eco-mutant-proofs`` (``scripts/eco_mutant_proofs.py``) proves all
three equivalent with SymbiYosys (ABC's PDR, unbounded). For each it writes a
harness with two copies of the block that holds the mutated line, the
patched one and the mutated one with the block's signals renamed, starts
both in one state, since the design has one register where the harness has
two, and asserts at every step that the signals which leave the block are
equal in both. For the engine's two mutants the block (``clear_seen_q`` and
the error log's registers) is cut from the engine, and everything it reads
(``clear_log``, ``rst_n``, ``probe_arrives``, ``rsp_unc``, ``rsp_loc``) is a
free input at every step. The AXI block needs its module, since ``clear_q``
loads 0 during a reset only because the module accepts no write then; there
the rest of ``emt_axi`` is shared by both copies. The script checks on the
text that the block's signals leave it through output ports alone, which
makes equality at the block's outputs equality of the whole module, and
fails otherwise (seen with a block that ends before the error log, whose
``clear_now`` is then read outside it). It also proves two caught mutants,
``clear_q``'s input stuck at 1 and ``clear_seen_q``'s reset condition
inverted, and fails unless both are found to differ.

The same script proves the specification's "Error log" on the engine's log
block, with the block's inputs free at every edge
(``tests/cases/error_log_properties.sv``): from the first core reset edge
on, a core reset empties the log, a response with flagged slots makes it
valid with its location and adds one a slot up to 65,535, on the empty log
at a clear's acting edge, a clear without such a response empties it, and
otherwise it holds. This covers the count's saturation, which no bench run
reaches (it needs 32,768 responses with both slots flagged). The properties
must fail, and do, on the block without the saturation (a trace of 32,770
edges) and on one whose clear keeps the count. The properties take
``probe_arrives``, ``rsp_unc`` and ``rsp_loc`` as given: which responses the
engine logs rests on the bench. All eight proofs take about a minute, most
of it writing the saturation's trace, and CI runs them.

Run with the bench of release 1.0 (``--bench-patches`` with no patch), the
unmutated copy already fails the ``axi`` run, which expects SLVERR from a
write to ``ERR_LOG``. With that run left out (``--skip axi``), 36 of 72
mutants survive and the script fails, as it should.

Functional ECO
--------------

This section stood in the floorplan document while release 1.1 was the
branch's top.

Release 1.1 adds the ``ERR_LOG`` clear as a functional ECO on release 1.0's
final top database, with the tile, its views and every start cell's place
kept. ``make eco`` runs it in four stages, each writing its own result under
``build/emt_top_eco``:

1. ``eco-src`` copies ``rtl/`` and ``tb/`` and applies the patches in
   ``eco/``.
2. ``eco-synth`` synthesizes the patched copy with the top's own synthesis
   settings.
3. ``eco-cones`` (``flow/eco/cones.py``) compares the two synthesized
   netlists register by register. Synthesis maps unchanged logic differently
   once any of it changes (893 register inputs had a cone of another
   structure), so each
   such cone is simulated from shared random leaves, 65,536 patterns at five
   bit densities, and only the cones whose function differs count as
   changed: 34 register inputs (``u_axi.berror_q``, the error log's 31
   registers and the two added registers), with 209 gates in their new
   cones. Their old cones hold 157 gates, 113 of which feed nothing else.
4. ``eco`` copies those cones into the start database, sweeps the gates left
   dead, places and repairs the new cells alone, routes only the nets whose
   pins changed or moved (with every other wire held), repairs again on the
   routed wires and fills (``flow/eco/functional_eco.tcl`` and
   ``flow/eco/eco_repair.tcl``). ``eco-final`` then writes the final
   database and GDS as the top's final stage does, and ``eco-frozen`` writes
   the sign-off configuration's frozen table from the swept gates and the
   added registers (``signoff/emt_top_eco_frozen.toml``).

A new gate is placed by the drivers of the start nets it reads and by every
pin of its new nets. A leaf that reaches its loads through a buffer tree is
then read from the net of that tree whose driver lies nearest the gate, which
carries the same value on a far shorter wire (12 inputs on 18 trees). A port
leaf is read behind the port's hold delay cell and input buffer, since
sign-off fails a port that meets logic with no buffer between.

Each added register goes beside the register of its own clock that lies
nearest to the registers it loads, takes that register's clock leaf and scan
enable, and joins its chain right behind it: ``u_axi.clear_log`` behind
``u_axi.bist_fail_q[9]`` on the ``aclk`` chain, 0.5 um from the middle of the
engine's error log, and ``u_engine.clear_seen_q`` behind
``u_engine.error_count[0]`` on a ``clk`` chain. The ECO also puts one
``HB2xp67`` on the scan input of ``u_engine.req_valid``, whose hold at FF it
reads at +0.7 ps against the flow's 10 ps margin: ``HB1xp67`` gave 9.9 ps and
``HB2xp67`` 18.6 ps before routing, and 21.9 ps on the routed wires.

The repair step holds the edit step's cells in place and changes start cells
only by swapping them to their low-Vt twins, which keep the footprint, the
pins and every wire. Paths under the 20 ps setup margin get such swaps before
routing and again on the routed wires. The clear's crossing from ``aclk`` to
``clk`` is short only into ``u_engine.clear_seen_q``, whose data input the
reset term shares, and into one gate of the count's adder. Each of those two
loads gets a chain of delay cells of its own (three cells and one), so that
neither the reset term nor the clear's long paths through its other loads
are delayed. Hold repair then mends what remains.

ECO run 003 (``runs/eco-002-functional-eco.rst``) gives 217 cells added, 91
removed, 11 swapped to low Vt and none moved, 570 nets rerouted, setup +21.5
ps and hold +3.2 ps at sign-off against release 1.0's +18.2 and +0.7 ps.
Sign-off under the release bars passes 30 checks and fails on ``equiv``
alone (``runs/release-1.1.rst``). ``equiv`` leaves 86 registers undecided, check
bits of the engine's slot words and request data, whose XOR trees the ECO
keeps from release 1.0 while the fresh synthesis of the patched RTL builds
them anew. The item stands in ``signoff/pending`` as a fault of the command,
with the project's BDD proof of those registers standing in (the
verification plan, "Equivalence of the ECO"), so release 1.1 is not signed
off.

