Top run 005: spaced trunks, routed
==================================

Run 005 took the top from synthesis to GDS on the routed tile's views of
tile run 005, on 8 threads, with the flow of commit ``8cf5743``: run 004's
flow with double spacing alone on the trunk, feed and return nets. Its tree
stage read as run 004's (the estimate ignores the rule). It is the first
top run whose detailed route and final stage both completed on the flow
that carries the fixes of run 003's sign-off.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - WNS at SS (ps)
     - Hold WNS at FF (ps)
   * - 4_cts (placement estimate)
     - 4.3
     - +16.8
     - +1.4
   * - 5_1_grt
     - 10.2
     - +31.2
     - -1.0
   * - 5_route
     - 159.4
     - not read
     - not read
   * - 6_final (extracted)
     - 5.9
     - -0.0
     - -3.3

The detailed route fell to 0 violations in eight passes: 21,796, 1,509,
945, 25, 3, 3, 6, 0. The trunk rule of double spacing alone left none of
run 004's markers at the pins.

Sign-off
--------

``signoff run signoff/emt_top.toml -j 6`` on run 005 with tile run 005's
views, from commit ``9f51bd7``, took 87 minutes (DRC 5,193 s of it)::

   SIGNOFF FAIL emt_top (not signed off): 26 passed; failed: slack, clocks,
   electrical; open: record; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Item
     - Run 003
     - Run 005
   * - setup at SS
     - -74.3 ps, 4 endpoints (``rst_n`` into the AXI slave)
     - -0.03 ps, 1 endpoint (``u_engine.level_q[4]`` into
       ``u_engine.req_data[36]``)
   * - hold at FF
     - -47.4 ps, 205 endpoints (``aclk`` into ``clk``)
     - -6.9 ps, 45 endpoints (``key_tag[5]`` into ``lk_tag[101]``)
   * - hold at TT
     - -11.6 ps, 16 endpoints
     - met
   * - port skew of ``clk`` at SS, TT, FF (limit 45.5 ps)
     - 59.6, 45.7 ps and met (``reset_line_n[7]``)
     - 84.7, 60.8 and 47.9 ps (37, 37 and 26 of 163 port registers, the east
       strip)
   * - clock pin slew at TT (limit 60 ps)
     - 84.5 ps at 56 pins
     - 51.0 ps, none over
   * - port buffers, slew and capacitance
     - two bare ``scan_out`` ports, six pins over 0.32 ns
     - met
   * - LVS, DRC, IR drop, gate-level runs, equivalence
     - pass
     - pass

Electrical fails only on its two pending rows, which no longer have a miss
under them. Flat timing with tile run 005 (``make flat-timing``) read setup
-0.0 ps at SS on the same engine path, hold -13.8 ps at FF over 81 endpoints
and -10.6 ps in mode shift, none of them across a tile boundary (worst there
+21.8 ps) or inside a tile (+6.5 ps). The R15 window holds for all 32 banks
at both corners (24.5 to 114.0 ps); the south banks' repeaters took the
south rows from 4.3 ps early to at least 24.5 ps after their banks at FF.

Why the port registers spread
-----------------------------

The port registers were read with sign-off's own measure, each clock pin's
latency midway between early and late, per group of registers, at three
points of the run: on the tree stage's database with the placement estimate
that the flow balanced with (clock wires at M5's values), with global
routing's estimate, and on the final database with its extracted wires.
Figures in ps at SS, against the mean of all 3,260 ``clk`` registers:

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Tree stage
     - Global route
     - Final
   * - mean of all ``clk`` registers
     - 3,260
     - 764.3
     - 812.1
     - 693.3
   * - key registers (west edge)
     - 117
     - +11.0
     - +16.5
     - +13.6
   * - east strip (response registers)
     - 37
     - -48.3
     - -43.8
     - -82.8
   * - tiles' registers (pin midway plus view)
     - 8 tiles
     - -40.7
     - -36.6
     - -42.7

Two causes add up:

* The balance measured the tile pins late, 5% over midway, and compared
  them with the ``clk`` registers' mean, which is midway. It put the top's
  registers 41 ps after the tiles' registers, where it read them within
  5.1 ps, and the east strip, balanced to tile 7 the same late way, stayed
  with the tiles.
* The routed clock wires are faster than the estimate, and the east strip's
  more so: the wire from tile 7's north bank feed to the strip read 53 ps
  and 166 ps of slew at the estimate and 24 ps and 83 ps extracted. The
  trunk nets extract to 0.08 to 0.12 fF a micron against M5's 0.172, at
  M5's resistance. With 0.115 fF a micron, the estimate on the tree stage's
  database puts the east strip 29 ps before tile 7 at SS (routed: 40 ps, M5
  estimate: 6 ps), and 30 ps at FF (routed: 41 ps, M5 estimate: 12 ps).

The key registers capture the key inputs, whose input delay counts from
the ``clk`` register nearest the mean. Clocked 13.6 ps after the mean at SS
and 15.6 ps at FF, and with the tree stage's repair ahead of routing, their
hold at FF fell from +10.8 ps at the tree stage (with the estimate above) to
-3.3 ps in the final stage's report; over the same stage their setup at SS
rose from +25.1 to +97.8 ps.

What the next run changes
-------------------------

* The balance takes every latency midway, the tile pins and the row groups
  as the register trees, and it and the repair after it estimate clock wires
  at 0.115 fF a micron (``flow/top/clock_rc.tcl``).
* A tree whose delay per buffer is still a guess gets no chain when one
  corner's gap is below a step.
* The flow repairs the key inputs' hold against 20 ps more (the flow's
  constraints only).
