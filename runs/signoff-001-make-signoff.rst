Sign-off run 001: make signoff from an empty build
==================================================

``make signoff`` (``scripts/signoff_all.sh``) ran from commit ``59090e1`` in
a fresh checkout with ``build/`` empty, on a new machine whose earlier
builds were all gone. Before either sign-off step read it, commit
``3b77cb3`` took the top's rows off ``signoff/pending`` (only that file;
the tile has no row there). The run builds the tile as tile run 006 and the
top as top run 007, on the RTL frozen at ``6c7b75c``.

Phases and times::

   signoff: tile-build started 13:41:47
   signoff: tile-build passed 15:43:34
   signoff: top-build started 15:43:34
   signoff: tile-signoff started 15:43:34
   signoff: tile-signoff passed 17:13:17
   signoff: reset-sim started 17:13:17
   signoff: tile-scan passed 17:14:50
   signoff: tile-layout passed 17:16:07

The tile took 122 minutes on 8 threads (run 005: about 70 minutes on another
machine), with a continuous integration run beside it for its first 25
minutes: synthesis 2.7, floorplan 2.4, placement 10.0, clock tree 10.5,
global route 15.4, detailed route 55.7, final stage 10.4 minutes, the rest in
the reports, the pictures and the views.

Tile run 006
------------

Every stage equals tile run 005 on the same thread count: global route
+15.1 ps setup at SS and +15.0 ps hold at FF, the final report -3.2 ps and
+8.8 ps (the flow's own extraction). Sign-off, on three jobs beside the top's
build, in 90 minutes::

   SIGNOFF PASS emt_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

``record`` is not applicable under ``--record``: the run wrote its 17
figures to ``runs/signoff.csv``, and they equal run 005's there to the last
digit (the file did not change): setup +4.1 ps, hold +8.8 ps, 22,458 cells
at synthesis, a die of 7,250.3 um2, 18.3 mW at the bench workload.

The tile's own checks in the same run:

* four-state reset simulation: PASS, no control output unknown after reset
  (cases full, 989 cycles, and separate, 541 cycles);
* scan shift: PASS, 8 chains of 544 and 545 flops, 0 bits differing;
* layout check: PASS, 5 of 5 (utilization 61.3%, SLVT 3.49%, no signal net
  above M6, clock arrival 151.7 to 198.7 ps over 4,358 registers at SS,
  19 of 19 floorplan and scan rules).

Two mutants survive, as in run 005: the read registers' clock gate enable
stuck at 1, and one BIST fail bit reset to 1. The mutant item passes with
them.

Top run 007
-----------

The top build started at 15:43:34 on 12 threads. Its stages up to global
route equal run 006's on 8 threads: the tree stage +4.3 ps setup at SS and
+3.6 ps hold at FF on the estimate, global route +44.6 ps and +4.9 ps, and
the first detailed route pass left 21,849 violations, as in run 006
(synthesis 1.2, floorplan 1.3, placement 11.1, clock tree 8.9, global route
16.2 minutes).
