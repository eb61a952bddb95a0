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
