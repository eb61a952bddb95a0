Top run 009: the 3:1 outline to global route
============================================

Run 009 took the top of release 2.0 from synthesis of the RTL with the log
clear to global route, on 12 threads, against the tile views of tile run 006
(the rebuilt tile's views are byte for byte the same). It was judged at
placement, at the clock tree and at global route, and its clock stage was run
three times as the causes below were found. Detailed routing was left to the
clean build of ``make signoff`` (sign-off run 004).

Outline
-------

The die is 1,062.77 x 354.24 um (3.00:1, 376,477 um2): 30 um bus channels
and two 31.8 um outer bands where release 1.0 had 15 um channels and none.
The layout check on the placed top passes 12 of 12 checks with the clock
check left to the final database, and fails release 1.0's placed top on the
outline, the aspect ratio, the tile row, the bank rows and the pin regions.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top run 008 (1.0)
     - Top run 009
   * - Placement WNS, TNS at SS, ideal clocks
     - -61.4 ps, -2,319 ps
     - -27.9 ps, -437 ps
   * - Global route wire length
     - 1,264,216 um
     - 1,459,937 um (+15.5%)
   * - Global route usage, M4, M5, all layers
     - 19.1%, 22.5%, 9.2%
     - 11.0%, 18.8%, 6.6%
   * - Overflow
     - 0
     - 0

The extra wire is the bank nets' 15 um through the wider channels, as the
floorplan document estimated (189 mm). The engine's cells span y = 70 to
233 um beside tile 0 (146.9 to 207.4 um), as in release 1.0, and the outer
bands hold no logic.

Clock trials
------------

The first clock stage left the ``clk`` registers 30.6 ps before the tiles at
SS and 1.8 ps at FF: the balance gives an unmeasured tree no chain while one
corner's gap is below a step. The key registers, on leaves of the tree
builder, were clocked 20 ps after the ``clk`` mean at SS and 26 ps at FF,
and with sign-off's 5% derate on both clock paths their hold at FF needed
about 100 ps of hold buffers (-11.8 ps at the tree stage).

The second took a first chain where it halves the worst gap, put the key
registers on five leaves of their own balanced to 25 ps before the mean,
a ``BUFx4f`` ahead of each tile leaf for the R15 window (design review F2)
and tile 0's leaf buffer beside its pin. The key inputs read +14.7 ps of
hold at FF and +49.2 ps of setup at SS at the tree stage, against +4.1 and
+24.7 ps routed in release 1.0, and tile 0's ``clk`` pin 19.3 ps of slew at
SS (the other pins 59.4 ps, estimated). Global route gave +25.6 ps of setup,
tile 0's response word into the check bits of the engine's slot words
(``u_engine.g_level[0].word_q[122]``), while the engine's requests into tile 0
kept 190 ps.

The third balances the ``clk`` registers 30 ps after the tiles at SS and
10 ps at FF, and the east strip's result registers, port registers, to the
``clk`` mean instead of tile 7. It ended at 42.5 ps after the tiles at SS and
13.4 ps at FF::

   Clock balance: clk left -12.5 ps from clk_target at SS and -3.4 ps at FF
   Clock balance: row_east left -6.9 ps from clk at SS and -1.9 ps at FF
   Clock balance: keys left 5.0 ps from key_target at SS and 9.9 ps at FF
   Clock balance: aclk left -1.5 ps from clk at SS and 5.3 ps at FF

.. list-table::
   :header-rows: 1

   * - Stage
     - Top run 008 setup at SS, hold at FF
     - Run 009, third trial
   * - 4_cts (placement estimate)
     - +4.3 ps, +3.6 ps
     - +34.9 ps, -7.8 ps (tile 7 into ``res_occupancy[1]``, left to repair)
   * - 5_1_grt
     - +44.6 ps, +4.9 ps
     - +43.0 ps, +6.1 ps
   * - key inputs at the tree stage, hold at FF and setup at SS
     - not measured
     - +37.6 ps, +39.3 ps

Not checked here: the R15 window and flat timing, which need both levels
routed, and the routed slews of the tiles' clock pins.
