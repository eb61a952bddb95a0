Release runs of 1.0
===================

``signoff run signoff/emt_top.toml --release -j 10`` and ``signoff run
signoff/emt_tile.toml --release -j 4`` ran side by side from 00:42 in a
clean clone of commit ``b5613ab``, on the databases that ``make signoff``
(sign-off run 002) had built from ``6e736b4``: top run 008 and tile run 006.
The top's run took 70 minutes, the tile's 61. Every check ran with the
release bars::

   SIGNOFF PASS emt_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS emt_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

``lock`` had nothing to compare in the clone, which has no locked copy of
the limits beside it, as the command's note says. In the project's own checkout, whose ``signoff/``
equals ``b5613ab``'s, ``signoff run CONFIG --only lock`` passed 2 of 2 items
at each level and ``signoff lock`` gave LOCK PASS (0 of 2 locked files
missing or changed).

The record check passed 19 of 19 items at each level: the figures equal
those of sign-off run 002 in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``emt_tile``
     - ``emt_top``
   * - Setup slack, worst of every corner and mode
     - +4.1 ps
     - +18.2 ps
   * - Hold slack, worst of every corner and mode
     - +8.8 ps
     - +0.7 ps
   * - Cells at synthesis
     - 22,458
     - 10,945 (the tiles not counted)
   * - Die area
     - 7,250.3 um2
     - 277,193 um2
   * - Power at the bench workload
     - 18.3 mW
     - 406.6 mW (each bank 8 mW)
   * - Lookups a cycle, eight-move insert, March C-
     - 1, 570 cycles, 2,592 cycles
     - 1, 570 cycles, 2,592 cycles

.. list-table::
   :header-rows: 1

   * - Check
     - ``emt_tile`` items
     - ``emt_top`` items
   * - design, bench, coverage, mutants, gatesim
     - 14, 15, 3, 2, 24
     - 14, 16, 3, 2, 24
   * - size, equiv, rtl, structure, crossings
     - 2, 5, 6, 6, 2
     - 2, 6, 7, 7, 2
   * - placement, macros, grid, routing, power, ir, drc, lvs
     - 4, n/a, 7, 6, 3, 2, 3, 7
     - 4, 11, 7, 6, 4, 2, 3, 7
   * - corners, parasitics, slack, clocks, electrical
     - 11, 3, 30, 10, 13
     - 11, 3, 36, 16, 13
   * - sdc, constrained, exceptions, levels, goals, record
     - 20, 19, 3, n/a, 1, 19
     - 21, 19, 3, 1, 4, 19

Not applicable, as the command gives: lock (above), frozen (the
configuration freezes nothing), antenna (the kit has no antenna rules),
rebuilt (no view is listed), faults (none listed); at the tile also macros
(it holds none) and levels (no hardened block inside). The longest checks
were DRC (top 4,256 s, tile 3,755 s) and the mutants (2,150 s and 3,763 s).
