BIST run 001: March C- on the final netlists
============================================

The sign-off command's gate-level check runs every bench run on the final
netlist of each level, with every register started at random (three seeds)
and all at one (``ones``). Its ``bist`` runs are the March C- simulation of
the final netlist that the specification asks for. The top's ran in top run
003's sign-off (the top's final netlist with the eight tiles as tile run
005's netlist), the tile's in tile run 005's sign-off (tile 0 as its final
netlist inside the top's RTL).

.. list-table::
   :header-rows: 1

   * - Level
     - Runs
     - Cycles of a BIST
     - Limit
     - Banks passing
   * - ``emt_top``
     - 4 of 4 pass
     - 2,592 (2,594 for the BIST after a failed one)
     - 5,000
     - 32 of 32 after a fault-free BIST
   * - ``emt_tile``
     - 4 of 4 pass
     - 2,592 (2,594 for the BIST after a failed one)
     - 5,000
     - 32 of 32, read as a fail map of 0 (this run predates the per-bank line)

Lines of the top's run with seed 1::

   [cycle 2964] BIST: fail map 00000000, 32 of 32 banks pass
   [cycle 2970] BIST: result 6, moves 0, 2592 cycles
   FIGURE bist_cycles 2592
   [cycle 5782] BIST with a stuck bit: fail map 00400000, 31 of 32 banks pass
   [cycle 8428] BIST with a stuck bit after a failed BIST: fail map 00000008, 31 of 32 banks pass
   [cycle 11608] BIST without a fault after failed BISTs: fail map 00000000, 32 of 32 banks pass
   BENCH PASS

The same run shows the check failing where it must: a stuck bit placed in
the model of stage 5, bank 2 gives the fail map ``00400000``, that bank's
bit alone, and one in stage 0, bank 3 gives ``00000008``. The bench compares
the whole map with the expected one, and was seen to fail on a copy whose
collect shifted the fail bits by one place ("BIST with a stuck bit: 0x024
reads 00800000, expected 00400000").

Lines of the tile's run with seed 1::

   [cycle 2970] BIST: result 6, moves 0, 2592 cycles
   FIGURE bist_cycles 2592
   [cycle 5788] BIST with a stuck bit: result 7, moves 0, 2592 cycles
   [cycle 8434] BIST with a stuck bit after a failed BIST: result 7, moves 0, 2594 cycles
   [cycle 11614] BIST without a fault after failed BISTs: result 6, moves 0, 2592 cycles
   BENCH PASS

On the final netlists of sign-off run 002
-----------------------------------------

The gate-level check ran the same ``bist`` runs again in sign-off run 002, on
top run 008's final netlist (with the eight tiles as tile run 006's netlist)
and on tile run 006's, and all eight passed (four at each level, three
random starts and all ones). Lines of the top's run with seed 1::

   [cycle 2964] BIST: fail map 00000000, 32 of 32 banks pass
   [cycle 2970] BIST: result 6, moves 0, 2592 cycles
   FIGURE bist_cycles 2592
   [cycle 5782] BIST with a stuck bit: fail map 00400000, 31 of 32 banks pass
   [cycle 8428] BIST with a stuck bit after a failed BIST: fail map 00000008, 31 of 32 banks pass
   [cycle 11608] BIST without a fault after failed BISTs: fail map 00000000, 32 of 32 banks pass
   BENCH PASS

The tile's run with seed 1 prints the same fail maps at the same cycles.
