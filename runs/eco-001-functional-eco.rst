ECO run 001: the ERR_LOG clear on release 1.0's top
===================================================

The first complete run of ``make eco`` on the top of release 1.0 (top run
008's final database, tile run 006's views), from the patches in ``eco/``
at this commit, 8 threads. It reached a routed, filled database
(``6_1_fill.odb``); its final stage, sign-off and own checks were not run,
because its timing on the flow's constraints still misses setup.

Three earlier attempts of the same session stopped before a routed
database, and their fixes are in the scripts: register names in the
database escape the brackets of a bus bit; an incremental global route
gave no guides to nets whose wires were taken off over new cells (168 nets
left open), so every net is now routed globally and the wired ones lose
their guides; and hold repair before routing, on wire-load estimates of the
new nets, put 480 ps of delay cells on the clear's crossing to ``clk``,
which routed as setup misses of up to 352 ps. Timing is now repaired in a
second step on the routed wires.

Cones (``eco-cones``)::

    eco cones: 34 register inputs with a changed cone, 2 registers added
    eco cones: new cones: 209 gates; old cones: 157 gates, 113 of them used nowhere else

Edit step::

    Functional ECO: register u_axi.clear_log added on clknet_leaf_12_aclk, chain: behind u_axi.bist_fail_q\[9\]$_DFF_P_
    Functional ECO: register u_engine.clear_seen_q added on clknet_leaf_16_clk_regs, chain: behind u_engine.error_count\[0\]$_SDFFE_PN0P_
    Functional ECO: 91 dead gates swept: _17421_ _15234_ _15202_ _15195_ _15191_ _15189_ _15184_ _17342_ _15230_ _15227_ ...
    Functional ECO: u_engine.req_valid/SI hold slack 0.7 ps before its delay cell
    Functional ECO:   HB1xp67_ASAP7_75t_R: hold slack 9.9 ps
    Functional ECO:   HB2xp67_ASAP7_75t_R: hold slack 18.6 ps
    Functional ECO: PASS, edit step: 212 cells added, 91 removed, 0 resized, 0 moved; 379 nets routed in 816 s, 1005 s in all

Repair step::

    Functional ECO: repair added or resized 37 cells
    Functional ECO: detailed route of 329 nets took 649 s, 0 violations, 0 nets open:
    Functional ECO: against the start: 225 cells added, 91 removed, 0 resized, 0 moved
    Functional ECO: u_engine.req_valid/SI hold slack 19.8 ps
    Functional ECO: routed clean, timing still misses; setup WNS -120.1 to -70.4 ps, hold WNS -69.3 to -15.3 ps, ...

.. list-table:: Flow timing, the flow's constraints and margins, extracted wires
   :header-rows: 1

   * - Figure
     - Release 1.0 (start)
     - After the edit
     - ECO run 001
   * - setup WNS at SS
     - +18.3 ps
     - -120.1 ps
     - -70.4 ps (5 endpoints)
   * - hold WNS at FF
     - -15.8 ps
     - -69.3 ps
     - -15.3 ps
   * - ``u_engine.req_valid/SI`` hold at FF
     - +0.7 ps
     - +18.6 ps (estimated)
     - +19.8 ps
   * - cells against the start
     -
     - 212 added, 91 removed
     - 225 added, 91 removed, 0 resized, 0 moved
   * - routing violations, open nets
     - 0, 0
     - 0, 0
     - 0, 0

The hold figures carry the flow's 20 ps margin on the key inputs and its
wider ``clk``/``aclk`` uncertainty, so the start's -15.8 ps is release
1.0's sign-off +0.7 ps seen through those margins; both are estimates that
rest on the tile's abstract and the banks' typical-only view.

The worst setup path runs from ``reset_line_n[7]`` into
``u_engine.clear_seen_q/D``: the new cone's reset term through three
``BUFx2`` of the synthesized cone and a repair buffer (about 500 ps), then two
``HB4xp67`` (276 ps) that the repair step's hold repair put on that data
input for the ``aclk`` to ``clk`` crossing from ``u_axi.clear_log``. The
second is ``u_bist.state_q[3]`` at -5.7 ps. The hold cells belong on the
crossing's own branch, not on the input that the reset also reaches, and
the cone's buffers want sizing before the hold repair runs; that is the
next run.

Not run: the final stage (GDS), ``signoff run signoff/emt_top_eco.toml``,
the frozen and goal figures, flat timing, scan shift, layout check and IR
map of the ECO database.
