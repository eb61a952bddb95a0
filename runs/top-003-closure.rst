Top run 003: closure on the refrozen RTL
========================================

Run 003 took the top from the RTL frozen at ``6c7b75c`` through placement on
the placed tile's views, then from synthesis again on the routed tile's views
of tile run 005, to GDS, on 8 threads. It carries the fixes that run 002's
sign-off and flat timing called for, and four more that its own trials
found. Each was judged at placement or after the clock tree before routing.

Placement
---------

Moving every top flop behind tile 7 in the scan chains (for equivalence, see
below) and keeping timing-driven placement's buffers gave three failures on
the way, each read from the placed top's report at SS:

* ``FLW-0923 Reset line: no register drives the rst_n pin of u_tile_7``: the
  placer had buffered tile 7's reset net, so the search from the pin now
  passes up to eight cells.
* -154.1 ps from tile 7's reset register to the egress register, through
  buffers that the placer had put down for the register's place before the
  scan hook moved it beside tile 7, by way of tile 6. Dropping the placer's
  buffers altogether (``GPL_KEEP_OVERFLOW = 0``) left repair to build
  40-stage buffer chains on the engine's fanout (-3,698 ps), so instead the
  hook now takes out only the buffers behind the cells that it moves and
  on tile 7's scan outputs, and repair buffers those nets afterwards.
* Each chain's 1 mm return from tile 7 to the west column is a path into an
  SI pin, which the scan flops' Liberty times against the clock whatever
  ``scan_en`` is: -142.9 ps at placement, -179.4 ps after the tree and
  -332.8 ps at global route, where repair churned on them. Mode func holds
  ``scan_en`` at 0, so no value on SI is ever captured there, and mode shift
  times these hops at 10 ns. The functional constraints now leave the scan
  inputs' setup to mode shift, with that reason beside the exception.

Clock tree
----------

The trunk and the register trees are built as in run 002, with these
changes:

* Each bank row of a tile has a feed of its own from the trunk buffer beside
  the tile's clock pin (run 002 hung the banks on the tile's pin net, whose
  far banks then came up to 20.9 ps after their tile's registers at FF). One
  feed for a tile's four banks still read 0.34 ns of slew at the far bank
  buffers in a trial, so there is one a row.
* The clock gates are sized to ICGx4, and each drives leaf buffers of at most
  24 registers, cut from south to north and placed at their registers'
  centre. With the tree builder's own leaves behind the gates, a trial read
  up to 0.45 ns of slew at the leaves' inputs.
* The register trees are balanced at SS and FF, each corner in a session of
  its own, with the delay count that leaves the smaller worst gap::

     Clock balance: 4 delay buffers on clk, gap left -14.2 ps at SS and 15.0 ps at FF
     Clock balance: 14 delay buffers on aclk, gap left -7.5 ps at SS and 3.1 ps at FF

  Run 002 balanced aclk at SS alone, and it came 37 ps before clk at FF.

Stage reports, one corner a session (``func``):

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS at SS (ps)
     - TNS at SS (ps)
     - Hold WNS at FF (ps)
     - Overflow
   * - 3_place
     - -142.9 (a scan hop, since left to mode shift)
     -
     - +1.1 (no tree)
     - not routed
   * - 4_cts
     - -8.2
     - -20.3
     - +4.8
     - not routed
   * - 5_1_grt
     - +5.1
     - 0
     - -3.1 (``key_data[71]``)
     - 0 (9.2% of resources)

Detailed routing started at global route's state above, with no overflow:
setup met at SS and one key input 3.1 ps short of hold at FF. It took 111
minutes (21,209 violations after the first pass, 0 at the end), and the
final stage 5 minutes.

Routed top and sign-off
-----------------------

``signoff run signoff/emt_top.toml -j 10`` on the routed top passed every
check that run 002 failed on the scan chains, the clock trees and the IR at
8 mW a bank:

* equiv and rtl: nothing fails under the pending rows, with every tile scan
  input wired as in the RTL; 130 of 33,169 compare points (engine store
  registers) rest on 20,000 random cycles.
* ir: 1.65% on VDD and 1.69% on VSS against 2.1%, with every bank at 8 mW.
* gatesim 24 of 24 (the BIST run on the final netlist: 2,592 cycles, 32 of
  32 banks passing), LVS, routing, mutants, coverage, bench, exceptions
  (with the scan-input exception of mode func), sdc, constrained.

Still failing:

* slack: hold at FF -47.4 ps over 205 endpoints (3.55 ns in all), from the
  AXI command and key registers (``aclk``) into the engine (``clk``), and
  -11.6 ps at TT over 16; setup at SS -74.3 ps over 4 endpoints, from
  ``rst_n`` into ``u_axi.core_reset_q`` through three hold buffers.
* electrical: ``scan_out[0]`` and ``scan_out[1]`` meet a flop with no port
  buffer, and 6 pins over 0.32 ns of slew by up to 8 ps (an SI pin of the
  AXI error log's sample and data pins near it).

* clocks (open under its rows): port skew 59.6 ps at SS against 45.5 ps at
  ``reset_line_n[7]``, the reset register beside tile 1, one of 162 port
  registers; clock slew 84.5 ps at TT against ASAP7's 60 ps at 56 of 3,570
  clock pins, the engine's gated leaves of 24 registers on BUFx12f.
* record: the figures differ from run 002's in ``runs/signoff.csv``.
* equiv, rtl and levels: only their rows of ``signoff/pending``, which no
  longer have a miss under them and are gone.

The verdict::

   SIGNOFF FAIL emt_top (not signed off): 23 passed; failed: equiv, rtl, slack, electrical, levels, record; open: clocks; not applicable: frozen, antenna, rebuilt, faults

DRC found no judged marker on 578 windows (381,724 markers in 17 rules that
stock blocks break too), in 40 minutes of the run's 41.

The layout check measured the register trees after routing: ``aclk``
registers 792 to 807 ps (mean 799.5) and ``clk`` registers 762 to 877 ps
(mean 846.9) at SS, so ``aclk`` ends 47 ps before ``clk``, where the trees
were within 7.5 ps on the estimated wires after the tree stage. The routed
clock wires of the ``aclk`` return path along the south bus channel are
faster than the estimate, and hold repair before routing then saw no miss
on the crossing. The next pass balances the two trees again on the global
route's wires, and puts a port buffer on every ``scan_out``.

A routed ECO was tried before this run, on run 002's final database: hold
repair with buffers, legalisation of the new cells only, an incremental
global route and a detailed route in a fresh session. Hold repair there took
the worst hold from -81.8 to +5.0 ps with 556 new or resized cells, but the
global route, having no routes of its own in that session, sent every net
to the detailed router, which reported 302,380 violations at 10% of its first
pass after 6 minutes and 17.7 GB, and was stopped. A routed ECO at the top
needs the repair inside the detailed route stage's own session, where the
router keeps its state; it has not been built.
