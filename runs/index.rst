Runs
====

Each row is one run of a level at the stage it reached. Slacks are at SS 0.63 V
100 C in mode ``func`` unless the row says otherwise. A record in this folder
gives the reports, the diagnosis and the fix of each run that decided
something.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - trial synthesis
     - tile
     - synthesis
     -
     -
     -
     -
     -
     - 3,219
     - trial-tile-synthesis
   * - trial placement
     - tile
     - global placement and repair
     - -0.7
     - -0.7
     - not run
     - 0 (route outside the flow)
     - not run
     - 3,847
     - trial-tile-placement
   * - trial placement
     - top
     - global placement
     - -624.3
     - -26,271
     - +15.2 (ideal clocks)
     - not run
     - not run
     - 150,362 with macros
     - trial-top-placement
   * - bench on the flat netlist
     - top RTL
     - testbench and mutants
     -
     -
     -
     -
     -
     -
     - bench-001-netlist-inputs
   * - tile 001, stock tree
     - tile
     - clock tree, stopped in repair
     - -156.7 (before repair)
     - -1,764.6
     - not reached
     - not routed
     - not routed
     -
     - tile-001-stock-tree
   * - tile 002, hold buffers
     - tile
     - clock tree and repair
     - -0.1
     - -0.1
     - +9.8 (FF)
     - not routed
     - not routed
     - 4,238 (63.5%)
     - tile-002-hold-buffers
   * - tile 003, route and sign-off
     - tile
     - GDS, sign-off FAIL (IR 0.61%)
     - +9.2 (sign-off)
     - 0
     - +2.4 (FF)
     - 0
     - 0
     - 61.5%
     - tile-003-route-and-sign-off
   * - tile 004, first full sign-off
     - tile
     - GDS, views, sign-off FAIL (slack, electrical)
     - -34.1 (sign-off)
     - -323.8 and -56.2
     - +4.4 (FF)
     - 0
     - 0
     - 4,100 (61.8%)
     - tile-004-first-sign-off
   * - top 001, clock trunk trials
     - top
     - clock tree and repair, trials
     - -654 to -95
     -
     - -894 to -28
     - not routed
     - not routed
     -
     - top-001-clock-trunk
   * - top 002, first route
     - top
     - GDS, sign-off FAIL, 22 checks passing (DRC, LVS, IR among them)
     - -53.7 (sign-off)
     - -712.9
     - -25.2 (FF, sign-off)
     - 0
     - 0
     - 150,479 with macros (55%)
     - top-002-first-route
   * - flat 001
     - top and eight tiles
     - flat timing, top at global route
     - -238.4
     - -7,061
     - -62.2 (SS, shift)
     -
     -
     -
     - flat-001-global-route
   * - flat 002
     - top and eight tiles
     - flat timing, both routed
     - -53.7
     - -2,499.7
     - -29.7 (FF)
     -
     -
     -
     - flat-002-routed
   * - tile 005, closure
     - tile
     - GDS and views, SIGNOFF PASS
     - +4.1 (sign-off)
     - 0
     - +8.8 (sign-off)
     - 0
     - 0
     - 4,093 (61.3%)
     - tile-005-closure
   * - top 003, closure
     - top
     - GDS, sign-off FAIL on slack and electrical
     - -74.3 (sign-off)
     - -87.5
     - -47.4 (FF, sign-off)
     - 0
     - 0
     - 150,529 with macros (55%)
     - top-003-closure
   * - flat 003
     - top and eight tiles
     - flat timing, top run 003 and tile run 005
     - -36.9
     - -398.7
     - -47.4 (FF)
     -
     -
     -
     - flat-003-routed
   * - BIST 001
     - tile and top final netlists
     - March C- in the sign-off's gate-level runs, 4 of 4 at each level
     -
     -
     -
     -
     -
     -
     - bist-001-final-netlists
   * - tile release
     - tile
     - tile run 005 under ``signoff run --release``: SIGNOFF PASS, 28 checks
     - +4.1 (sign-off)
     - 0
     - +8.8
     - 0
     - 0
     - 7,250 (die)
     - release-tile
   * - top 004, trunk rule
     - top
     - detailed route stopped after pass 6 (89 violations on the widened trunk nets)
     - +20.5 (global route)
     - 0
     - +3.0 (FF, global route)
     - 0
     - 89 (router)
     - not read
     - top-004-trunk-rule
   * - top 003e, routed ECO
     - top
     - routed ECO on run 003, sign-off stopped in DRC: LVS FAIL (109 shorts)
     - -16.0 (sign-off)
     - -18.1
     - met (sign-off)
     - 0
     - not run
     - not read
     - top-003e-routed-eco
   * - top 005, spaced trunks
     - top
     - GDS, sign-off FAIL on slack and clocks (port skew)
     - -0.03 (sign-off)
     - -0.03
     - -6.9 (FF, sign-off)
     - 0
     - 0
     - 277,190 die
     - top-005-spaced-trunks
   * - top 005e, routed ECO
     - top
     - routed ECO on run 005 and final stage; sign-off LVS and electrical pass
     - -4.0 (sign-off)
     - not read
     - met (sign-off)
     - 0
     - not run
     - 277,190 die
     - top-005e-routed-eco
   * - top 006, midway balance
     - top
     - GDS, sign-off FAIL on slack (key-input hold at FF) and clocks (one clock pin's slew at TT); report lost with the machine
     - +37.3 (sign-off)
     - 0
     - -5.0 (FF, sign-off)
     - 0
     - not read
     - 277,190 die
     - top-006-midway-balance
   * - tile 006, make signoff
     - tile
     - GDS, SIGNOFF PASS (27 checks), every recorded figure equal to run 005's
     - +4.1 (sign-off)
     - 0
     - +8.8 (sign-off)
     - 0
     - 0 (judged)
     - 7,250 die
     - signoff-001-make-signoff
   * - top 007, make signoff
     - top
     - GDS through the routed ECO, SIGNOFF PASS (29 checks); flat timing FAIL (hold into tile 0)
     - +14.8 (sign-off)
     - 0
     - +4.6 (FF, sign-off); flat -3.9
     - 0
     - 0 (judged)
     - 277,190 die
     - signoff-001-make-signoff
   * - tile 006, make signoff again
     - tile
     - up to date; SIGNOFF PASS (27 checks), figures unchanged
     - +4.1 (sign-off)
     - 0
     - +8.8 (sign-off)
     - 0
     - 0 (judged)
     - 7,250 die
     - signoff-002-make-signoff
   * - top 008, make signoff
     - top
     - routed ECO without a repeater on tile 0's clk pin, GDS, SIGNOFF PASS (29 checks); flat timing PASS
     - +18.2 (sign-off); flat +8.9
     - 0
     - +0.7 (FF, sign-off); flat +0.7
     - 0
     - 0 (judged)
     - 277,190 die
     - signoff-002-make-signoff
   * - release 1.0
     - both
     - ``signoff run --release`` on tile run 006 and top run 008 from ``b5613ab``: SIGNOFF PASS at both levels (27 and 29 checks)
     - +4.1, +18.2 (sign-off)
     - 0
     - +8.8, +0.7 (sign-off)
     - 0
     - 0 (judged)
     - 7,250 and 277,190 die
     - release-1.0
   * - ECO run 001
     - top
     - functional ECO, routed and filled
     - -70.4
     -
     - -15.3 (flow margins)
     -
     - 0
     - 225 cells added, 91 removed
     - eco-001-functional-eco
   * - ECO run 002
     - top
     - functional ECO, routed and filled; sign-off: one open net, a port without a buffer
     - +20.8 (flow)
     -
     - -16.4 (flow margins)
     -
     - 1 short, 1 open
     - 224 cells added, 91 removed
     - eco-002-functional-eco
   * - ECO run 003
     - top
     - functional ECO to GDS; sign-off 29 of 30 checks, equiv open (86 registers undecided); flat timing, scan shift, IR map PASS
     - +21.5 (sign-off); flat +8.8
     - 0
     - +3.2 (sign-off); flat +6.4
     -
     - 0 (judged)
     - 217 cells added, 91 removed, 11 swapped to low Vt
     - eco-002-functional-eco
   * - release 1.1
     - top
     - ``signoff run --release`` on ECO run 003 from ``bdbebdc``: SIGNOFF FAIL, 30 passed, equiv open (86 registers undecided, all proved by the own BDD check; tried again at ``7694dc6``, the same 86); the tile's release run PASS (28 checks)
     - +21.5 (sign-off)
     - 0
     - +3.2 (sign-off)
     - 0
     - 0 (judged)
     - 277,190 die
     - release-1.1
   * - make signoff, clean checkout
     - both
     - ``make signoff`` from empty at ``927ecc0``: tile and top SIGNOFF PASS, ECO SIGNOFF OPEN (equiv); 19 of 21 steps, the two layout checks failing on the listed aspect ratio; ``runs/signoff.csv`` unchanged
     - +4.1, +18.2, +21.5 (sign-off)
     - 0
     - +8.8, +0.7, +3.2 (sign-off)
     - 0
     - 0 (judged)
     - 7,250 and 277,190 die
     - signoff-003-make-signoff
   * - top run 009
     - top 2.0
     - global route, three clock trials (3:1 outline, key tree, clk after the tiles)
     - +43.0 (global route)
     - 0
     - +6.1 (FF, global route)
     - 0
     - not routed
     - 376,477 die
     - top-009-outline-3to1
   * - top run 010, make signoff (sign-off run 004)
     - top 2.0
     - ``make signoff`` from empty at ``5fe691f``, to GDS; sign-off FAIL on the key registers' port skew at FF (47.93 ps against 45.45 ps); flat timing, scan, layout (13 of 13) and tile clock pins passed; logs lost with the machine
     - +26.7 (final report); flat +9.7
     - 0
     - +10.2 (FF, final report); flat +6.7
     - 0
     - 0 (router)
     - 376,477 die
     - top-010-011-release-2.0
   * - tile 006, make signoff (sign-off run 005)
     - tile
     - rebuilt from empty at ``5fa4981``, SIGNOFF PASS (26 checks), ``runs/signoff.csv`` unchanged
     - +4.1 (sign-off)
     - 0
     - +8.8 (sign-off)
     - 0
     - 0 (judged)
     - 7,250 die
     - top-010-011-release-2.0
   * - release 2.0, tile
     - tile
     - ``signoff run --release`` on tile run 006 of sign-off run 005 from ``49adf69``: SIGNOFF PASS (28 checks, record 19 of 19)
     - +4.1 (sign-off)
     - 0
     - +8.8 (sign-off)
     - 0
     - 0 (judged)
     - 7,250 die
     - release-2.0
   * - tile run 007
     - tile 2.1
     - to GDS from the repaired RTL (``cdc855e``); sign-off with mode shift timed through the clock gates; ``signoff run --release``: SIGNOFF PASS (28 checks)
     - +5.3 (sign-off)
     - 0
     - +9.5 (sign-off)
     - 0
     - 0 (judged)
     - 7,250 die
     - release-2.1
   * - top run 012
     - top 2.1
     - to GDS on tile run 007's views (``10b81bc``), two routed ECOs; sign-off FAIL on setup at SS (-29.7 ps, the slave's key writes behind the reset line's first register) and the egress registers' port skew (56.1 ps at SS)
     - -29.7 (sign-off); flat -29.7
     - -1,129.7
     - +11.9 (final report); flat -12.2
     - 0
     - 0 (router)
     - 376,477 die
     - release-2.1
   * - top run 013
     - top 2.1
     - to GDS on tile run 007's views (``49f8b70``): the reset line's own first register, the port register groups clocked with the mean, routed ECO in two runs; sign-off FAIL on rtl alone (copied reset register)
     - +24.8 (routed ECO)
     - 0
     - +15.0 at FF (routed ECO)
     - 0
     - 0 (router)
     - 376,477 die
     - release-2.1
   * - flat 004
     - top and eight tiles
     - flat timing, top run 013 and tile run 007, with one flat SPEF (``0c87338``): PASS
     - +3.5
     - 0
     - +9.5 (FF)
     -
     -
     -
     - flat-004-joined-parasitics
   * - top run 014
     - top 2.1
     - to GDS on tile run 007's views (``ac794d6``): run 013's flow with the reset registers named after the RTL; sign-off SIGNOFF OPEN (28 passed, ``sdc`` open on ``aresetn``); flat timing PASS
     - +19.05 (sign-off); flat +3.5
     - 0
     - +14.70 (sign-off); flat +9.5 at FF
     - 0
     - 0 (router)
     - 376,477 die
     - release-2.1
   * - top run 015
     - top 2.2
     - to GDS on tile run 007's views (``07cf0ce``): ``aresetn`` out of the slave's ready gates, 910 ps for it; first sign-off FAIL on ``levels`` alone (the tile's report predates the RTL change); with the tile signed off again, SIGNOFF PASS under ``--release`` (30 checks, DRC included); flat timing PASS
     - +30.21 (sign-off); flat +3.4
     - 0
     - +12.33 (sign-off); flat +9.5 at FF
     - 0
     - 0 (router)
     - 376,477 die
     - release-2.2
