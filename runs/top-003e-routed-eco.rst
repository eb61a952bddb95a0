Top run 003e: the routed ECO on run 003
=======================================

``make top-eco`` ran the routed ECO stage (``flow/top/routed_eco.tcl``, commit
``d70b173``) on the routed and filled database of top run 003, and the final
stage and ``signoff run signoff/emt_top.toml -j 10`` followed on its output.
The stage closed hold and slew, but its database fails LVS with shorts, so it
is not the top's result: the top stays at run 003, and the final stage reads
the detailed route's database again.

The stage
---------

It repairs on one extraction read at SS and FF, with the clock network kept as
built, legalises only new and resized cells, and routes the changed nets with
every other net's wire held on a special net of its own::

   Routed ECO:   setup WNS SS    -74.3 ps, FF    260.2 ps, 4 endpoints failing
   Routed ECO:   hold  WNS SS     21.3 ps, FF    -47.4 ps, 205 endpoints failing
   Routed ECO: 227 cells added, 47 resized, 0 removed
   Routed ECO: 560 nets to route, 0 of them on the clock
   Routed ECO: detailed route of 560 nets took 290 s, 0 violations, 0 nets open
   Routed ECO:   setup WNS SS    -16.0 ps, FF    269.8 ps, 2 endpoints failing
   Routed ECO:   hold  WNS SS     21.5 ps, FF      0.3 ps, 0 endpoints failing

The stage took 464 s on 8 threads.

Sign-off on its output
----------------------

The sign-off was stopped during DRC, after 22 of its checks had given a
verdict. Against run 003:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 003
     - Run 003e
   * - slack
     - setup -74.3 ps (4 endpoints), hold -47.4 ps at FF (205), -11.6 ps at TT
     - setup -16.0 ps (2 endpoints, ``u_axi.command[0]`` into
       ``u_engine.pointer_q[0]`` through new hold cells), hold met at every
       corner
   * - electrical
     - 6 pins over the slew limit, 2 ports without a buffer
     - no slew miss, the same 2 ports
   * - clocks
     - open: port skew 59.6 ps, slew 84.5 ps at TT
     - unchanged (the clock network was kept)
   * - lvs
     - pass
     - fail: 109 shorts, 8 shapes of the database missing from the GDS
   * - ir, gatesim, equiv, bench, coverage, power, exceptions, sdc
     - pass
     - pass

The stage report of the final stage, one corner a session, read hold at FF
as -6.4 ps (``key_data[0]`` into ``lk_key[832]``), where the stage's own
two-corner session and sign-off read no miss.

Cause of the shorts
-------------------

Not found yet. Among the shorts, ``key_data[96]`` now reaches only the new
``hold6014``, and ``net6006`` the old ``hold3082``, so the first suspect was
a net whose sinks moved behind a new buffer keeping its old wire. A second
run of the stage took the wires off all 232 wired nets whose pins had
changed or moved before the incremental route ended: the same 560 nets were
routed again, to 0 violations, setup came out at -21.8 ps, and LVS (sign-off
on a copy of the configuration that points at that database, ``--only
lvs,slack,electrical``) still found 115 shorts, among them the same
``key_data[96]`` to ``net6000``, and the same 8 shapes missing from the GDS at
the same places. Shorts among old nets alone point rather at the way the stage holds the
other wires during the detailed route, where each is moved to a special net
of its own and back afterwards: ``_00000_`` (pins near 2 and 17 um east, 126
to 130 um north) is shorted to ``_00009_``, ``_00015_`` and ``_00141_``
(pins 37 to 50 um north), so these shorts join nets that lie some 80 um
apart, not two shapes that overlap at one place. That change was taken out again, since it did not cure
the fault. Until the stage passes LVS, ``make top-final`` reads the detailed
route's database, and ``make top-eco`` stands apart.
