Top run 004: balanced trees on spaced and widened trunks
========================================================

Run 004 took the top from synthesis to detailed routing on the routed tile's
views of tile run 005, on 8 threads, with the flow of commit ``86ddc9e``. It
carried the fixes that run 003's sign-off called for and was judged at the
tree stage and after global routing, where it met every target. Its detailed
route did not converge and was stopped after seven passes, because of the
trunks' double width. The fix (double spacing alone) is committed for the
next run and has not been routed yet.

What changed against run 003
----------------------------

* A non-default rule of double width and spacing on M2 to M7 for the 57 trunk,
  feed and return nets and both clock ports' nets, since run 003's routed
  trunks came out 47 ps apart between ``aclk`` and ``clk``.
* A repeater in the south bus channel on each tile's south bank feed.
* The row groups and the east strip balanced to their own tile by
  measurement at SS and FF, and delay ahead of the trunk's root where the
  register tree is the later one.
* Leaves of at most 24 registers within 50 um of half perimeter behind each
  clock gate, and branch buffers of six leaves behind busy gates.
* A buffer on every bare ``scan_out`` port; a 40 ps setup margin; slew and
  capacitance margins of 25% and 20%; 25 ps of hold and 20 ps of setup more
  on the ``clk``/``aclk`` crossing in the flow's constraints only.

Clock tree trials
-----------------

Each trial reran the tree stage alone (5 to 8 minutes). Slews were read with
a placement estimate at the corner named.

.. list-table::
   :header-rows: 1

   * - Leaves
     - Register clock pins at TT
     - Clock buffer inputs
     - Register tree against the tiles at SS
   * - 24 registers cut by height (run 003)
     - 75.1 ps, 53 pins over 60 ps
     - below 0.29 ns
     - balanced by 4 delay buffers
   * - 16 registers, halves across the longer side
     - not read
     - not read
     - 111 ps later than in run 003, 302 leaves
   * - 24 registers within 50 um
     - 57.0 ps (a tile clock pin), none over 60 ps
     - 0.33 ns at FF on leaves of one gate, whose 18 leaves the tree builder
       reached over 150 um of wire
     - 31.6 ps later
   * - the same with ``-distance_between_buffers 60``
     - unchanged
     - unchanged
     - unchanged
   * - the same with branch buffers of six leaves (kept)
     - 57.0 ps, none over 60 ps
     - at most 208 ps (a bank buffer)
     - within 5.1 ps at SS, 19.5 ps at FF

The balance of the kept tree::

   Clock balance: clk left -5.1 ps from tiles at SS and 19.5 ps at FF
   Clock balance: row_east left -4.6 ps from tile_7 at SS and 4.9 ps at FF
   Clock balance: row_1 left -11.6 ps from tile_1 at SS and 19.8 ps at FF
   Clock balance: aclk left -1.7 ps from clk at SS and 7.2 ps at FF

In the first trial the row groups' chains overshot at SS by 46.5 ps, since
their first round took the count that evened the two corners at a guessed
delay per buffer. The first round now stops short of either corner.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Overflow
   * - 3_place
     - -61.4
     - +15.5 (no tree)
     - not routed
   * - 4_cts
     - +16.8
     - +1.4
     - not routed
   * - 5_1_grt
     - +20.5
     - +3.0
     - 0 (9.24% of resources)

The stage reports use the placement estimate. With the global route's own
parasitics the trees read at SS: tiles' registers 679.9 ps, ``clk``
registers 700.2 ps, ``aclk`` registers 699.9 ps; at FF 460.1, 459.6 and
447.4 ps. No pin exceeded the slew or capacitance limits after global route.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Violations
     - 25,625
     - 2,132
     - 1,377
     - 184
     - 121
     - 102
     - 89
   * - Minutes
     - 40.9
     - 58.1
     - 26.1
     - 17.4
     - 3.8
     - 3.6
     - 3.5

The report after pass 5 held 87 markers of the rule that shapes on a layer
be rectangles (``Rect Only``), 14 of metal spacing and one of cut spacing, on
M3 (39), M4 (52), M5 (10) and V4 (1). Every one lies on a net of the new rule,
three at each place where a double-width wire meets a pin: the ``clk`` and
``aclk`` port pins, the tiles' clock pins, the south repeaters' pins and
the trunk buffers (27 on the root's output net). The count fell by about 13%
a pass, at 3.5 minutes a pass with 57 passes left, so the route was stopped
after 2 hours 36 minutes with no database written.

The rule now gives double spacing alone, which the tree builder's own root
nets carry and which routed clean in run 003. The spacing is what the cause
calls for (run 003's routed trunk in the north channel carried 18 fF of
coupling against 3 fF on the lone ``aclk`` trunk), and the balance is
measured on the placement estimate either way. The tree stage's figures above
do not depend on the rule, since the estimate ignores it.
