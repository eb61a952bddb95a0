ECO runs 002 and 003: the ERR_LOG clear closed on the flow, sign-off open on equiv
====================================================================================

Both runs start from release 1.0's top, rebuilt from an empty ``build/`` at
commit ``1f16eba`` (tile 8 threads, top 12, the same figures as top run 008:
setup +18.3 ps at SS and hold -15.8 ps at FF on the flow's constraints in the
ECO's own start report). The ECO ran at 8 threads. Run 003 is the one that
sign-off judged, at commit ``63d4ea6``.

Run 002
-------

A first attempt dropped the cones' 29 synthesized buffers and reached setup
-162 ps after the edit (``eco_63`` drove 29 loads), and setup repair then
crashed (signal 11 in ``grt::GRouteDbCbk::addDirtyNet``). With the buffers
kept, new gates placed by the drivers of the start nets they read and leaves
taken from the nearest net of their buffer trees, the edit came out at
+0.2 ps, against -120.1 ps in run 001. The repair step now routes globally
before repair (the router's callbacks crashed otherwise), swaps cells on
paths under 20 ps to their low-Vt twins in place, and delays only the loads
of ``u_axi.clear_log`` that are short of hold, each on a chain of its own::

    Functional ECO: u_axi.clear_log: hold through eco_200/A -75.6 ps
    Functional ECO:   eco_u_axi_clear_log_eco_200_hold_3 HB2xp67_ASAP7_75t_R: hold 10.4 ps, setup 278.0 ps
    Functional ECO: u_axi.clear_log: hold through eco_39/A -18.5 ps
    Functional ECO:   eco_u_axi_clear_log_eco_39_hold_1 HB3xp67_ASAP7_75t_R: hold 10.0 ps, setup 53.0 ps
    Functional ECO: PASS, setup WNS 0.2 to 20.8 ps, hold WNS -75.6 to -16.4 ps, 224 cells added, 91 removed, 9 resized, 0 moved

Its sign-off failed on one net and one port. ``eco_net__03784_`` kept the
edit step's wire to ``eco_88``, which the repair step's legalisation had
moved: an open and a short to a filler in ``routing`` and ``lvs``, and no
parasitics. ``axi_wvalid`` met a new gate with no buffer between, because the
port's net feeds a hold delay cell ahead of its input buffer, and the leaf
was mapped to the port's own net. Both are fixed in run 003: a net loses its
wire when a pin's cell moves, the edit step's cells are held in the repair
step's legalisation, and a port leaf is read behind its input buffer.

Run 003
-------

::

    Functional ECO: 12 inputs of new cells moved onto nets of 18 leaf buffer trees
    Functional ECO: PASS, edit step: 212 cells added, 91 removed, 0 resized, 0 moved; 474 nets routed in 271 s
    Functional ECO: edited, extracted wires
    Functional ECO:   setup WNS SS     -5.0 ps, FF    280.9 ps, 1 endpoints failing
    Functional ECO: low-Vt on routed wires round 0: 2 paths under 20 ps, 15 cells swapped
    Functional ECO:   setup WNS SS     21.5 ps, FF    281.9 ps, 0 endpoints failing
    Functional ECO:   hold  WNS SS     40.9 ps, FF    -16.8 ps, 37 endpoints failing
    Functional ECO: u_engine.req_valid/SI hold slack 21.9 ps

The worst path before the swaps on routed wires ran from ``u_tile_0``'s
``mrsp_out_unc[1]`` through the new count adder into
``u_engine.error_count[8]`` (-4.2 ps after routing), whose cells the swaps
before routing had not reached, since the changed nets had no wires then.
The flow's worst hold is ``lk_key[883]/D``, 1.0 ps below the start's on a
path the ECO did not touch, and carries the flow's 20 ps margin on key
inputs.

``signoff run signoff/emt_top_eco.toml -j 8 --record``::

    PASS  frozen       7 of 7 items passed
    ERROR equiv        5 of 6 items passed
            error registers: 86 of 3572 registers' next states are undecided: u_engine.g_level[0].word_q[120], ...
    PASS  goals        10 of 10 items passed
    figures: ... setup_slack_ns=0.021491 hold_slack_ns=0.003232 ...
    SIGNOFF FAIL emt_top_eco (not signed off): 29 passed; failed: equiv

The undecided registers are SEC-DED check bits of the engine's slot words
(``word_q`` of its nine levels) and request data (``req_data``), among bits
120 to 126 and 248 to 252. Their XOR trees stand in
the ECO's netlist as release 1.0 synthesized them, and in ``files.synth`` as
the fresh synthesis of the patched RTL built them. ``patience = 4`` did not
change the conflict limit of the check's ABC script (``-C 50000``). ``rtl``
passes, with 130 of 33,175 compare points on 20,000 random cycles, and
``gatesim`` passes 24 of 24 on the final netlist.

.. list-table:: Release 1.0 against release 1.1 (ECO run 003), sign-off figures unless marked
   :header-rows: 1

   * - Figure
     - 1.0 (top run 008)
     - 1.1 (ECO run 003)
   * - Setup WNS, every corner and mode
     - +18.2 ps
     - +21.5 ps
   * - Setup TNS
     - 0
     - 0
   * - Hold WNS, every corner and mode
     - +0.7 ps
     - +3.2 ps
   * - Flat timing, setup and hold
     - +8.9 ps, +0.7 ps
     - +8.8 ps, +6.4 ps
   * - DRC, LVS, routing
     - pass
     - pass
   * - Cells at synthesis (top's own)
     - 10,945
     - 11,218
   * - Cell area (top's own)
     - 2,912.5 um2
     - 2,922.3 um2
   * - Power at the bench workload
     - 406.61 mW
     - 406.61 mW
   * - IR map at 1.25 times the measured peak, VDD and VSS
     - 2.25%, 2.39%
     - 2.25%, 2.39% (``make ir-map`` on run 003's database and sign-off power)

Frozen figures against 1.0's final database, with the bounds of the
configuration's goals derived from the synthesized difference: 209 gates and
2 registers in the new cones, one delay cell on ``u_engine.req_valid``'s scan
input, up to four on each added register's crossing and a tenth of the cones
for repair give at most 240 cells added (217); the old cones' 113 gates that
feed nothing else bound the removed cells (91); no cell may move (0); the new
nets (up to 240), the start nets whose pins change (72 leaves, their taps,
32 old register inputs and the added registers' clock, enable and chain
nets, about 160) and one wire released over each new cell bound the rerouted
nets at 640 (570). Swaps to low Vt count as resized (11, no bound).

The project's own checks on run 003's database: scan shift PASS (9 chains,
4,760 to 4,768 and 311 flops); layout check 7 of 8, the aspect ratio failing
as listed; flat timing PASS; the reset simulation of the patched RTL PASS
(989 and 541 cycles, no unknown control output). The ECO mutant run gives 69
of 72 caught and three argued equivalent (verification plan).

Not run in this record: ``signoff run --release`` on the ECO configuration
and ``make signoff`` from a clean checkout with the ECO in it; both are in
the release 1.1 record, with the own proof that stands in for ``equiv``.
