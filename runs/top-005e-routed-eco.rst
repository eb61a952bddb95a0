Top run 005e: the routed ECO without shorts
===========================================

The routed ECO stage (``flow/top/routed_eco.tcl``) ran on the routed and
filled database of top run 005 in its own work folder, on 4 threads,
followed by the final stage and ``signoff run --only lvs,slack,electrical``
on a copy of the configuration that points at its output. It is not the
top's result: the final stage still reads the detailed route's database.

Cause of the shorts
-------------------

Run 003e's database failed LVS with 109 shorts. The detailed router reads a
special net's special wires alone, and the stage had moved each held net's
ordinary wire onto a special net, so the router never saw the held wires and
laid the changed nets across them. The old stage on run 005 left 489 pairs of
nets with overlapping shapes, each pair a routed net over a held one, while
the router reported 0 violations. Its fixed-shape counts on M2 to M4 were the
same with and without the 34,277 holder nets.

A second fault lost shapes in the GDS. The extractor rewrites every wire it
reads and drops the router's patches, and the stage wrote its database after
extracting, so 33,835 patch shapes were gone (sign-off's 8 shapes missing
from the GDS on run 003e).

The stage now draws each held wire, patches included, as special wires of
its holder net, and puts a copy of every wire back after each extraction.
A held net whose M1 or M2 wire crosses a new or resized cell is routed again
with the changed nets, since it can block the new pins (6 shorts at new cells
otherwise never cleared).

Results
-------

::

   Routed ECO:   setup WNS SS     -0.0 ps, FF    302.4 ps, 1 endpoints failing
   Routed ECO:   hold  WNS SS     35.5 ps, FF     -6.9 ps, 45 endpoints failing
   Routed ECO: 97 cells added, 1 resized, 0 removed
   Routed ECO: 34139 wired nets held, 136 over changed cells released
   Routed ECO: detailed route of 200 changed and 136 released nets took 705 s, 0 violations, 0 nets open
   Routed ECO:   setup WNS SS     -4.4 ps, FF    267.9 ps, 8 endpoints failing
   Routed ECO:   hold  WNS SS     41.7 ps, FF      7.7 ps, 0 endpoints failing

The stage took 928 s and 9.1 GB. On its final database sign-off LVS passes
(0 shorts, 0 of 34,588 nets open, no shape missing from the GDS) and
electrical passes. Slack fails on setup at SS by 3.98 ps at 8 endpoints
(``key_tag[10]`` into ``lk_tag[106]``): the hold cells that closed the key
inputs' hold at FF took about 100 ps of their setup at SS. Hold passes at
every corner. DRC and the other checks were not run on it.

Weaknesses
----------

* 10 of the 136 released nets are clock leaf nets, which the router routes
  again along their old guides, although the stage otherwise keeps the clock
  network as built.
* Hold repair with the large delay cells trades too much setup at SS on
  inputs whose window is narrow.
