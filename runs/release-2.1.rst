Release 2.1
===========

Release 2.1 is release 2.0 with three faults of the RTL repaired and the
constraints of mode shift and of both resets changed (commits ``d8f05f4`` to
``cdc855e``, the routed ECO's constraints at ``10b81bc``). The tile of
release 2.1 is signed off under the release bars. Its top is not: top run 012
misses setup at SS by 29.7 ps, and the egress registers miss port skew.

Repairs
-------

The bench gained the cases first, and they failed on the RTL of ``f9dbbdf``
in the runs ``core_reset`` and ``axi_reset``::

   a ready is high at an aclk edge that samples a reset low (rst_n 0 aresetn 1, awready 1 wready 1 ...)
   axi_bvalid 1 axi_rvalid 0 after an aclk edge that sampled aresetn low
   insert of a key of another group after the clear: result 2, expected 1
   start at aclk edge 1 of a one-cycle core reset: answered 0, expected SLVERR with engine_ready low
   delete of a missing key after the core reset: STATUS moves 0, expected 1, those of the last insert

* The tile's response chain holds its state in reset one edge longer than
  the tile. A one-edge core reset and a record on its way west passed each
  other between two tiles, and the record merged into the first command
  after the clear.
* The slave gates its readies with both reset ports, resets its register
  file and responses on ``aresetn`` itself, and takes ``engine_ready``
  directly. Each reaction came one ``aclk`` edge late through sampling
  registers.
* The engine's count of moves has no reset, and the slave copies it after
  an insert only.
* Mode shift leaves ``scan_en`` free at both levels. Held at 1, it stopped
  every clock gate's arc, and sign-off timed about one register in five in
  that mode.
* ``aresetn`` keeps 600 ps outside, since a ready must be out 910 ps before
  the edge that samples the reset; ``rst_n`` changes only after an ``aclk``
  edge and times its path to the readies from there.

With the repairs the bench passes 12 of 12 runs in 7.7 s, coverage is 100%
of lines and branches, and the top's mutants are caught 30 of 30 and 20 of
20. ``make reset-sim`` passes (989 and 541 cycles, no unknown output).

Tile run 007
------------

``make tile-final tile-views`` at 8 threads took 50 min: synthesis 51 s,
placement 384 s, tree 217 s, global route 349 s, detailed route 1,257 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile run 006 (release 2.0)
     - Tile run 007
   * - Cells at synthesis
     - 22,458
     - 22,735
   * - Setup WNS at SS, hold WNS, sign-off
     - +4.1 ps, +8.8 ps
     - +5.3 ps, +9.5 ps
   * - Endpoints timed by sign-off
     - 19,970
     - 24,348 (mode shift now times the gated registers)
   * - Utilization, SLVT share
     - 61.3%, 3.49%
     - 61.8%, 3.74%
   * - Wire, power at the bench workload
     - 260,349 um, 18.28 mW
     - 263,897 um, 18.32 mW
   * - Mutants of the tile
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

Its first sign-off failed ``sdc`` alone (``input_delay/shift`` and
``driver/shift``: ``scan_en`` had no budget, since mode shift no longer holds
it); with the budget of ``rst_n`` given to it in mode shift, ``sdc`` passed 20
of 20. Tile scan shift passed (8 chains, 544 and 545 flops) and so did the
layout check (5 of 5). The release run, in a clean clone of ``cdc855e``
beside the locked limits, took 27.5 min::

   SIGNOFF PASS emt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top run 012
-----------

``make top-final`` at 12 threads on tile run 007's views, from 01:35: 11,219
cells in ``synth_stat``, placement +1.3 ps at SS (ideal clocks), the tree
+24.7 ps and +7.1 ps, global route +22.7 ps at SS and +6.8 ps at FF with
1,437,579 um and no overflow. The detailed router took 78 min:
24,059, 1,470, 936, 29, 2, 2 and 0 violations, 1,380,997 um.

The routed ECO then made setup worse twice:

.. list-table::
   :header-rows: 1

   * - Routed ECO
     - Setup WNS SS before, after
     - Hold WNS FF before, after
   * - flow constraints, hold margin 10 ps
     - -9.8, -55.2 ps (flow's 67 ps on the crossing)
     - -14.9, -1.7 ps (flow's 55 ps)
   * - sign-off constraints, hold margin 15 ps (``10b81bc``)
     - +10.2, -29.7 ps
     - -14.9, +13.3 ps

Synthesis merged the engine's core reset register with the reset line's
first register, since both sample ``rst_n``, and the flow places that
register beside tile 1. The slave's key and action writes now depend on
``engine_ready``, and so on that register, over a buffer chain to the west
column. A scan hop from it to ``u_engine.req_data[131]`` (-50.7 ps of hold
at FF before the ECO) hangs off the same chain, and hold repair padded it at
the register with a 126 ps delay cell, which the 77 key and action write
endpoints pay::

   fail setup/func/SS: -0.029675 ns (at least 0), reset_line_n[7]$_DFF_P_/QN to u_axi.key[93]$_SDFFE_PN0P_/D; 77 of 25609 endpoints miss, by 1.13 ns in all

A trial of the ECO that keeps hold repair off that register's 19 nets, on a
copy of the database, gave -6.9 ps of setup and left the hop at -15.3 ps of
hold, so the ECO cannot mend it. The next run keeps the engine's reset
register apart from the reset line, in the west column.

Sign-off and the project's checks
---------------------------------

``signoff run signoff/emt_top.toml -j 8 --record`` on run 012 failed
``slack`` (above) and ``clocks``::

   fail port_skew/func/SS/clk: 0.056146 ns (at most 0.04545), res_hit$_SDFF_PN0_/CLK at 0.6643, mean 0.7204; 37 of 162 port registers over
   fail port_skew/func/TT/clk: 0.046958 ns (at most 0.04545), res_hit$_SDFF_PN0_/CLK at 0.5312, mean 0.5782; 16 of 162 port registers over

The egress registers now come 56 ps before the ``clk`` mean at SS, where
run 010 missed on the key registers at FF. Every other check passed: DRC,
LVS, gatesim, equivalence, the grid and IR drop at 1.0 times (2 of 2), the
bench and coverage, mutants, electrical and routing. ``sdc`` was open on
``aresetn``'s 600 ps, which ``signoff/pending`` lists, and ``levels`` failed
because the tile's report in ``build/signoff/tile`` was that of its first
sign-off, which ``sdc`` had failed::

   SIGNOFF FAIL emt_top (not signed off): 25 passed; failed: slack, clocks, levels; open: sdc; not applicable: frozen, antenna, rebuilt, faults, record

The tile's sign-off, run again with the budget of ``scan_en``, gave SIGNOFF
PASS with 27 checks and left ``runs/signoff.csv`` as it was, and
``signoff run signoff/emt_top.toml --only levels`` then passed 1 of 1.

Mode shift is timed with the clock gates running: the top's sign-off timed
58,550 endpoints (54,956 in release 1.0), its worst hold in that mode runs
from the gated ``u_engine.command_key_q[65]`` to ``lk_valid[8]``'s scan input
(+11.7 ps at TT), and the tile's gated ``north_wdata`` and ``result_word``
registers appear in its shift items. Power at the bench workload with each
bank at 8 mW is 408.5 mW, and the wire 1,381,737 um.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on run 012
   * - Scan shift
     - passes: 8 chains of 4,759 to 4,769 flops and one of 310
   * - Layout check
     - passes 13 of 13 (SLVT 0%, 0 nets above M7)
   * - Tile clock pins at SS, 60 ps
     - fails: ``u_tile_1/clk`` 64.4 ps, the others 19.8 to 56.2 ps
   * - Flat timing
     - fails: setup -29.7 ps at SS (the same 77 endpoints), hold -10.7 ps at
       SS and -12.2 ps at FF over 22 and 69 of the top's endpoints, none
       across a tile boundary (worst +19.2 ps) or inside a tile (+9.5 ps);
       those hold endpoints were not yet traced. R15 window 25.8 to
       119.3 ps, every bank inside
   * - Views
     - pass: 22 files of 2 levels in the manifest
   * - Grid report
     - pass: 5 strap layers, 213,761 supply wires, 753,927 vias
   * - IR map at 1.25 times the peak, top and tile together
     - pass: VDD 2.29%, VSS 2.30% with the measured load (508.8 mW), 2.15%
       and 2.28% with the planned 500 mW, limit 3%

Top run 013
-----------

Built on tile run 007's views from ``e8d3ffb`` to ``49f8b70``, 12 threads,
from the floorplan on (synthesis unchanged, 11,219 cells in ``synth_stat``).

* The floorplan hook moves the reset line's loads to a copy of the
  register that synthesis had merged from the engine's core reset register
  and the line's first register, with its three buffers::

     Reset split: reset_line_n\[7\]$_DFF_P_ keeps 25 loads, the reset line moves to reset_line_tile_1_q and 3 cells after it
     Reset line: reset_line_tile_1_q placed beside u_tile_1

* Tree stage: setup +13.5 ps at SS, hold -7.6 ps at FF against the flow's
  margins. Global route: +25.3 ps at SS, 1,438,825 um, no overflow.
* Detailed route, 71 min: 24,745, 1,559, 968, 24, 2, 2 and 0 violations,
  1,382,249 um.
* Routed ECO, first run (743 s): setup -2.4 to +25.0 ps at SS, hold -4.0 to
  +12.0 ps, 193 cells added. The measured port register groups::

     Routed ECO: group east clocked 37.3 ps before the clk registers at SS and 23.2 ps at FF, 2 delay buffers
     Routed ECO: group 1 clocked 32.3 ps before the clk registers at SS and 29.4 ps at FF, 2 delay buffers

  Its detailed route left one short on M2 (``_02831_`` against a held wire),
  so the stage ran the ECO again on its database with the router's report.
  A first try of that second run left 28 nets open, since the first run had
  taken the held nets' guides off; with the guides put back, the second run
  (340 s) routed 58 nets with 0 violations and 0 open: setup +24.8 ps at SS,
  hold +15.0 ps at FF.
* The final stage and GDS took about 20 min.

The same ECO measurement on run 012's routed database gave 54.7 and
36.3 ps for the egress registers and 46.0 and 38.9 ps for the reset line's
register, three buffers each (a trial copy, not in the release).

Sign-off of run 013 (``signoff run signoff/emt_top.toml -j 8 --record``) and
the project's checks on it were started at 12:11 and had not ended when this
record was written.

Partial results of that sign-off and the checks, read while the sign-off's
DRC was still running: ``slack``, ``clocks``, ``equiv``, ``lvs``,
``gatesim``, ``ir`` and ``mutants`` pass, ``sdc`` is open on ``aresetn``,
and ``rtl`` fails::

   fail registers: 228 of 3535 registers' next states differ from the RTL: reset_line_n[6], u_axi.action[0], ...
   fail macros: 1 of 22416 macro inputs differ from the RTL: u_tile_1/rst_n

Scan shift passes (9 chains, 4,759 to 4,768 and 310), the layout check 13 of
13, tile clock pins at most 56.9 ps (``u_tile_6``). Flat timing fails on
hold: -7.7 ps at FF over 9 paths from ``u_tile_0``'s response word into the
engine's word store; setup +3.5 ps at SS; R15 window 20.9 to 117.0 ps.

The sign-off ended (DRC 3,308 s, passing)::

   SIGNOFF FAIL emt_top (not signed off): 27 passed; failed: rtl; open: sdc; not applicable: frozen, antenna, rebuilt, faults, record

Top run 014
-----------

Built on tile run 007's views from ``ac794d6``, 12 threads, from the
floorplan on (synthesis unchanged). The only change against run 013 is the
two registers' names: ``rtl`` had matched run 013's copy, named as a clone,
to neither RTL register. On a copy of run 013's final database with the two
names changed by hand, ``signoff run --only rtl`` and ``--only equiv``
passed (148 of 33,172 compare points on random cycles, the rest proved).

* The floorplan hook::

     Reset split: core_reset_n_q$_DFF_P_ keeps 25 loads, the reset line moves to reset_line_n\[7\]$_DFF_P_ (a copy) and 3 cells after it
     Reset line: reset_line_n\[7\]$_DFF_P_ placed beside u_tile_1

* The new names changed the placement: tree stage +2.7 ps at SS and -9.5 ps
  of hold at FF against the flow's margins; global route +5.2 ps at SS,
  -5.4 ps at FF, 1,439,356 um, no overflow.
* Detailed route, 95 min beside a CI run: 23,706, 1,510, 961, 20, 3, 3 and
  0 violations, 1,381,547 um.
* Routed ECO, one run (570 s): setup -2.4 to +19.0 ps at SS, hold -4.8 to
  +14.5 ps at FF, 160 cells added, 688 nets routed with 0 violations and 0
  open, so no second run. The port register groups::

     Routed ECO: group east clocked 20.3 ps before the clk registers at SS and 13.8 ps at FF, 1 delay buffers
     Routed ECO: group 1 clocked 29.0 ps before the clk registers at SS and 25.4 ps at FF, 2 delay buffers

* Final report: setup +19.0 ps at SS, hold +14.7 ps at FF.

Sign-off of run 014 (``signoff run signoff/emt_top.toml -j 8 --record``,
18:02 to 19:07, DRC 3,887 s) passed every check but ``rtl``, with ``sdc``
open on ``aresetn``::

   SIGNOFF FAIL emt_top (not signed off): 27 passed; failed: rtl; open: sdc; not applicable: frozen, antenna, rebuilt, faults, record

``rtl`` now matches every register and macro input; its one failing item is
the pending row that run 013's miss had put there::

   fail pending/*: nothing fails under the pending row emt_top:rtl:*: remove the row
   note: not a full proof: 150 of 33172 compare points rest on 20000 random cycles (u_engine.g_level[0].word_q[120], ...)

The row was removed and the sign-off run again on the same databases (below).
Its figures: setup +19.05 ps and hold +14.70 ps, 58,554 timed endpoints,
11,179 cells at synthesis, 1,382,000 um of wire, 408.48 mW.

The project's checks on run 014, beside that sign-off:

* scan shift: PASS, 9 chains of 4,759, 4,768 (six), 4,767 and 310 flops;
* layout check: 13 of 13;
* tile clock pins: PASS, worst 56.7 ps at SS;
* flat timing with one flat SPEF: PASS, setup +3.5 ps at SS (inside the
  tiles), hold +9.5 ps at FF (inside the tiles), R15 window 25.2 to
  116.2 ps; across a tile's edge the worst setup is +43.4 ps at SS and the
  worst hold +11.2 ps at FF (``mrsp_out_word[82]`` into
  ``u_engine.g_level[2].word_q[82]``)::

     session       setup    setup TNS  count      hold     hold TNS  count   inside unclocked  R15 min  R15 max  outside SPEF warn   time
     func_ss         3.5          0.0      0      22.7          0.0      0     34.4         0     60.3    116.2        0         0   468s
     func_ff       160.7          0.0      0       9.5          0.0      0      9.5         0     25.2     74.3        0         0   507s
     shift_ss     1636.5          0.0      0      22.7          0.0      0     34.4         0        -        -        0         0   485s
     shift_ff     3772.9          0.0      0       9.5          0.0      0      9.5         0        -        -        0         0   452s

* IR map at 1.25 times peak: PASS, planned load VDD 2.153% and VSS 2.283%,
  measured load VDD 2.286% and VSS 2.301% (top and tile together, limit 3%);
  17 min;
* hand-off views: 22 files of 2 levels; grid report: PASS (5 strap layers).

The second sign-off of run 014 (same command, 19:28 to 20:52, DRC 4,255 s
beside a CI run), with the ``rtl`` row removed::

   PASS  rtl          7 of 7 items passed, 643 s
   PASS  drc          3 of 3 items passed, 4255 s
   OPEN  sdc          20 of 21 items passed, 836 s
   SIGNOFF OPEN emt_top (not signed off): 28 passed; open: sdc; not applicable: frozen, antenna, rebuilt, faults, record

``rtl`` rests on proof for all but 150 of 33,172 compare points, which rest
on 20,000 random cycles. ``sdc`` is open on ``aresetn`` alone (600 ps outside
against the limit's 910 ps, ``signoff/pending``), so the top is not signed
off and cannot pass ``--release`` while that limit stands. Its figures are
in ``runs/signoff.csv``.
