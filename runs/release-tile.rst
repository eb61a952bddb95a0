Tile release run
================

``signoff run signoff/emt_tile.toml --release`` ran on the routed tile of
tile run 005 (flow of commit ``335d40f``, RTL frozen at ``6c7b75c``) from
commit ``86ddc9e``, whose changes since run 005 touch the top's flow only. It
took 50 minutes on three jobs. Every check ran with the release bars, and
nothing stood open::

   SIGNOFF PASS emt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its figures equal run 005's in ``runs/signoff.csv`` (the record check passed
19 of 19 items): setup +4.1 ps and hold +8.8 ps, 22,458 cells at synthesis,
a die of 7,250.3 um2, 18.3 mW at the bench workload, March C- in 2,592 cycles.

.. list-table::
   :header-rows: 1

   * - Check group
     - Items
   * - lock, design, bench, coverage, mutants, gatesim
     - 2, 14, 15, 3, 2, 24 passed
   * - size, equiv, rtl, structure, crossings
     - 2, 5, 6, 6, 2 passed
   * - placement, grid, routing, power, ir, drc, lvs
     - 4, 7, 6, 3, 2, 3, 7 passed
   * - corners, parasitics, slack, clocks, electrical
     - 11, 3, 30, 10, 13 passed
   * - sdc, constrained, exceptions, goals, record
     - 20, 19, 3, 1, 19 passed

Not applicable, as the command gives: frozen (the configuration freezes
nothing), macros (the tile holds none), antenna (the kit has no antenna
rules), rebuilt (no view is listed), levels (no hardened block inside) and
faults (none listed).

The 1.0 release run of the tile, on tile run 006 from commit ``b5613ab``,
is recorded with the top's in ``runs/release-1.0.rst``: SIGNOFF PASS with 27
checks passing; lock was not applicable in the clean clone it ran in and
passed on its own in the project's checkout.
