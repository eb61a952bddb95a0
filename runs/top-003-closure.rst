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
setup met at SS and one key input 3.1 ps short of hold at FF.

A routed ECO was tried before this run, on run 002's final database: hold
repair with buffers, legalisation of the new cells only, an incremental
global route and a detailed route in a fresh session. Hold repair there took
the worst hold from -81.8 to +5.0 ps with 556 new or resized cells, but the
global route, having no routes of its own in that session, sent every net
to the detailed router, which reported 302,380 violations at 10% of its first
pass after 6 minutes and 17.7 GB, and was stopped. A routed ECO at the top
needs the repair inside the detailed route stage's own session, where the
router keeps its state; it has not been built.
