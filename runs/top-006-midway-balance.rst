Top run 006: the balance on midway latencies
============================================

Run 006 took the top from run 005's placed database through the clock tree,
global and detailed route to GDS, on 8 threads, with the flow of commit
``aaf71a5``. Synthesis, floorplan and placement were not run again: the
flow's changes start at the clock tree, and the constraint change (the key
inputs' hold margin, under the flow's variable only) is read by no earlier
stage's repair.

What changed against run 005
----------------------------

* The balance takes the tile pins and the row groups midway between early
  and late, as the ``clk`` registers' mean is taken.
* The balance and the repair after the tree estimate clock wires at M5's
  resistance and 0.115 fF a micron (``flow/top/clock_rc.tcl``).
* A tree whose delay per buffer is still a guess gets no chain when one
  corner's gap is below a step. In the first trial the ``clk`` registers were
  3.0 ps before the tiles at SS and 21.8 ps at FF, got one buffer, and ended
  23.4 ps late at SS; that tree stage was stopped and run again.
* The flow repairs the key inputs' hold against 20 ps more.

The balance of the kept tree::

   Clock balance: clk left 1.4 ps from tiles at SS and 20.8 ps at FF
   Clock balance: row_east left -2.7 ps from tile_7 at SS and 12.0 ps at FF
   Clock balance: row_1 left -10.6 ps from tile_1 at SS and 21.0 ps at FF
   Clock balance: aclk left 1.5 ps from clk at SS and 5.2 ps at FF

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - WNS at SS (ps)
     - Hold WNS at FF (ps)
   * - 4_cts (placement estimate, M5 clock wires)
     - 4.9
     - +4.3 (a key input)
     - +3.6
   * - 5_1_grt
     - 12.2
     - +44.6
     - +4.9
   * - 5_route
     - 190.1
     - not read
     - not read
   * - 6_final (extracted)
     - 6.5
     - +37.3
     - +4.2

The detailed route fell to 0 violations in seven passes: 21,849, 1,605, 966,
36, 7, 7, 0. It ran beside a sign-off run and took 31 minutes more than run
005's.

Clock arrivals after routing
----------------------------

Midway latencies by group on the final database with its extracted wires, in
ps, against the mean of all 3,260 ``clk`` registers:

.. list-table::
   :header-rows: 1

   * - Group
     - Run 005 at SS
     - Run 006 at SS
     - Run 006 at FF
   * - mean of all ``clk`` registers
     - 693.3
     - 664.7
     - 459.4
   * - key registers (117)
     - +13.6
     - +18.3
     - +19.7
   * - east strip (37 response registers)
     - -82.8
     - -12.4
     - -3.0
   * - ``aclk`` registers (310)
     - -9.8
     - -27.8
     - -27.4

The ``aclk`` registers moved 28 ps against ``clk`` from the estimate to the
routed layout, where run 005 moved 16 ps. The flow's 25 ps of extra hold on
the crossing covers most of it.

Sign-off
--------

``signoff run signoff/emt_top.toml -j 14 --record`` on the final database
(flow of commit ``aaf71a5``). The items below were read from its report
while it ran; its report and logs were lost when the machine was replaced,
before the DRC item and the verdict were read. The figures it recorded in
``runs/signoff.csv`` were not kept, since they come from a failing run.

* ``electrical``: all 13 items pass. Run 005's port buffer and slew misses
  are gone.
* ``clocks``: port skew passes at every corner (the east strip now within
  12.4 ps of the ``clk`` mean at SS). Clock slew at TT fails at one pin,
  ``u_engine.req_valid``'s clock at 68.1 ps (71.8 ps at SS) against 60 ps:
  its leaf net ``clknet_leaf_8_clk_regs`` runs 90 um from its buffer to it.
  Tile 0's ``clk`` pin reads 68.9 ps at TT as well; sign-off does not judge
  a macro's clock pin.
* ``slack``: setup passes at every corner (+37.3 ps at SS). Hold fails at FF
  by 5.0 ps at 18 endpoints, in both modes, from ``key_data[93]`` into
  ``lk_key[925]``: the key registers are clocked 19.7 ps after the mean at
  FF, and the flow's 20 ps of extra hold on the key inputs, judged on the
  estimate, left 4.2 ps by the flow's own extraction and -5.0 ps by
  sign-off's.
* ``lvs``, ``ir``, ``equiv``, ``gatesim``, ``mutants``, ``routing`` and
  ``power`` pass.

Cause and fix
-------------

Both misses are left to the routed ECO, which now runs in the flow between
fill and the final database (commit ``fc51158``): it reads the flow's
constraints, with the key inputs' hold margin, repairs hold against 10 ps
more, and gives each register whose clock pin is over 60 ps at SS a
BUFx12f repeater of its own, placed at the register. The ECO on this
run's database was started and lost with the machine; its first lines read
hold at FF -24.8 ps over 108 endpoints on the flow's constraints, setup
+37.3 ps at SS and two clock pins over 60 ps. The next run builds the top
again from synthesis with the ECO in the flow.
