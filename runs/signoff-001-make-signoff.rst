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

The top build started at 15:43:34 on 12 threads. Every stage up to the
routed ECO equals run 006's on 8 threads: the tree stage +4.3 ps setup at SS
and +3.6 ps hold at FF on the estimate, global route +44.6 ps and +4.9 ps,
and the detailed route fell to 0 violations through the same passes
(21,849, 1,605, 966, 36, 7, 7, 0). Synthesis took 1.2 minutes, floorplan
1.3, placement 11.1, clock tree 8.9, global route 16.2, detailed route and
fill 191.8 (run 006: 190.1 on 8 threads), the routed ECO 15.4.

The routed ECO, on the flow's constraints (the key inputs carry 20 ps of
extra hold there, the ``clk``/``aclk`` crossing 25 ps)::

   Routed ECO:   hold  WNS SS     36.5 ps, FF    -24.8 ps, 108 endpoints failing
   Routed ECO:   2 register clock pins over 60 ps
   Routed ECO: clock_repeater_0 on u_engine.req_valid$_SDFF_PN0_, its clock pin at 71.8 ps
   Routed ECO: clock_repeater_1 on u_tile_0, its clock pin at 71.4 ps
   [INFO RSZ-0046] Found 154 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 104 hold buffers.
   Routed ECO: detailed route of 216 changed and 197 released nets took 669 s, 0 violations, 0 nets open
   Routed ECO:   setup WNS SS     14.8 ps, FF    280.6 ps, 0 endpoints failing
   Routed ECO:   hold  WNS SS     40.9 ps, FF    -15.4 ps, 35 endpoints failing
   Routed ECO: routed clean, timing still misses (hold WNS -15.4 ps); ... clock pins over the limit 2 to 0

The worst hold endpoint before the repair, ``lk_key[925]`` at -24.8 ps, is
the one that run 006's sign-off read at -5.0 ps: less the 20 ps of the flow's
key-input margin, the ECO's extraction agrees with sign-off's within 0.2 ps.
After it, the worst key input reads -15.4 ps on the flow's constraints
(``lk_key[883]``), +4.6 ps without the margin. The comment in
``flow/top/routed_eco.tcl`` that says its extraction read the key inputs 9 ps
above sign-off is wrong: that +4.2 ps was the final stage's report, on the
flow's constraints, not the ECO's.

The repeaters cost setup where the repeated register launches: SS fell from
+37.3 ps to +14.8 ps, at the engine's clock gate enable
``u_engine.g_level[2].u_gate.u_icg/ENA``. The ECO's search for clock pins
takes every register clock pin, so tile 0's ``clk`` pin got one too, placed at
the tile's origin.

The top's build passed at 20:00:03 (final stage +14.8 ps setup at SS, +4.6 ps
hold at FF on the sign-off constraints and the flow's extraction), and its
sign-off started then, beside the top's own checks.

The top's own checks in the same run:

* scan shift: PASS, 9 chains, lengths 4,759 to 4,768 through the eight
  tiles and one of 310, 0 bits differing;
* layout check: FAIL on the aspect ratio alone (4.07:1, a listed miss), 7 of
  8 passing: channels 9.912 to 9.960 um, SLVT 0%, no signal net above M7,
  ``clk`` registers 647.4 to 711.8 ps (mean 664.8 ps) at SS, ``aclk``
  registers 632.9 to 642.5 ps;
* flat timing: FAIL, hold -3.9 ps at FF over 2 endpoints in both modes,
  ``u_engine.req_data[39]`` and ``[73]`` into tile 0's ``mreq_out_data``
  (-2.3 ps on the second), after the routed ECO's repeater on tile 0's
  ``clk`` pin; setup +6.4 ps at SS, hold inside a tile copy +6.8 ps at FF,
  the R15 window 24.0 to 142.6 ps with all 32 banks inside;
* IR map at 1.25 times peak: PASS, VDD 12.30 + 3.04 mV = 2.191%, VSS
  13.10 + 2.84 mV = 2.277% against 3%.

The repeater on tile 0 is the cause of the flat miss: the ECO's search takes
every register clock pin, the tile's view gives its ``clk`` pin a register's
clock pin, and the repeater sits at the tile's origin. A macro's clock pin
needs its own treatment (a repeater at the pin, with the hold of the paths
into the tile repaired flat), or none, since sign-off does not judge it.

The top's sign-off, on eight jobs beside the top's own checks, ended at about
21:28 (DRC last, 5,284 s)::

   SIGNOFF PASS emt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It wrote the top's figures to ``runs/signoff.csv``.
