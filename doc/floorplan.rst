Floorplan, power grid and clocking
==================================

Rubab-EMT is built from one hardened stage tile, ``emt_tile``, which the top
level ``emt_top`` places eight times in a row from west to east. Above each
tile stand its banks 0 and 1 and below it its banks 2 and 3, so the 32
``fakeram7_256x256`` banks form two rows that sandwich the tile row. The move
engine, the BIST controller and the AXI4-Lite slave sit in a column at the west
end. The function and the ports are given in :doc:`specification` and
:doc:`interface`, and the integration of the finished block in
:doc:`integration`.

The sizes and margins of both levels follow from the flow settings in
``flow/`` and from the latest runs. A figure taken from a run names
the run and its report, for example "tile placement, 3_report_place". A figure
that rests on the typical-only Liberty view of the SRAM macro is marked as an
estimate.

Stage tile
----------

Pins
~~~~

The tile's outline is set by its west edge, which carries the lookup bus and
the request chain in and the response chain out. Counted from the stage tile
ports in :doc:`interface`, the edges carry these signal pins:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Slots
     - Used
   * - West
     - ``lk_in_*`` (141), ``mreq_in_*`` (275), ``mrsp_out_*`` (278),
       ``scan_in`` (8), ``stage_id`` (3), ``clk``, ``rst_n``, ``scan_en``
     - 708
     - M4, M6
     - 1,066
     - 66%
   * - East
     - ``lk_out_*`` (141), ``mreq_out_*`` (275), ``mrsp_in_*`` (278),
       ``scan_out`` (8)
     - 702
     - M4, M6
     - 1,066
     - 66%
   * - North
     - ``bank0_*`` (266), ``bank1_*`` (266), ``north_wdata`` (256)
     - 788
     - M5
     - 1,228
     - 64%
   * - South
     - ``bank2_*`` (266), ``bank3_*`` (266), ``south_wdata`` (256)
     - 788
     - M5
     - 1,228
     - 64%

A pin takes every second routing track and keeps 1 um from each corner. On the
west and east edges M4 (0.048 um pitch) gives one slot per 0.096 um and M6
(0.064 um pitch) one per 0.128 um, together 18.2 slots per um of edge. The 708
west pins at about 70% of the slots therefore need
708 / 0.70 / 18.2 = 55.6 um of edge, plus 2 um of corner gaps. On the north
and south edges the pins use M5, the upper vertical layer that the tile
routes, at one slot per 0.096 um.

The west edge holds, from south to north, the response chain, then
``scan_in``, ``scan_en``, ``rst_n``, ``stage_id`` and ``clk``, then the lookup
bus through the middle and the request chain at the top. Each east pin stands
level with its west partner on the same layer, so the lookup bus and the chains
cross the 10 um channel to the next tile straight. On the north edge the pins
of bank 0 take the west third, ``north_wdata`` the middle and bank 1 the east
third, and the south edge repeats this for banks 2 and 3. The tile flow reports
the counts as it places the pins (tile floorplan, 2_1_floorplan log, "Pins:
west 708 on 1066 slots").

Outline
~~~~~~~

The core is 214 rows (57.78 um) tall, the height that the west pins need, and
twice as wide, 115.56 um. The die adds 1.35 um above and below the core and
2.16 um on the west and east, where the pins fan in and no cells are placed,
so the die is 119.88 x 60.48 um (7,250 um2).

The cell area stays below the 62% utilization that the die cost across 128
tiles allows:

.. list-table::
   :header-rows: 1

   * - Step
     - Cells
     - Cell area (um2)
     - Utilization
     - Source
   * - Synthesis
     - 22,815
     - 3,219
     - 48%
     - tile synthesis, synth_stat
   * - Scan swap and taps
     -
     - 3,566
     - 53%
     - tile floorplan, 2_3_floorplan_tapcell log
   * - Placement
     - 27,305
     - 3,847
     - 57.6%
     - tile placement, 3_report_place
   * - Limit
     -
     - 4,140
     - 62%
     - 0.62 x 6,677 um2 of core

The scan swap replaces 4,412 ``DFFHQNx1`` flops by ``SDFHx1``, which is one
site (0.0729 um2) larger, so it adds 322 um2. At 62% the placed cells alone
would need a core of 3,847 / 0.62 = 6,205 um2, or 111.4 x 55.7 um at 2:1. The
pins ask for more height than that, so the pins and not the area fix the
outline. The 293 um2 left below 62% (7.6% of the placed area) must hold the
clock tree and the hold repair, which have not run yet. Placement with ideal
clocks still shows 980 hold violations (tile placement, 3_5_place_dp metrics).

The plan carried about 24,000 cells a tile. Synthesis gives 22,815, and
placement 27,305 with the taps and the repair buffers. Of the placed cells 9
are SLVT (0.03%), against a limit of 25%.

Placement
~~~~~~~~~

The flow sets no regions or fences. The pin order and the timing-driven placer
arrange the logic as planned, and the placement picture
(``build/emt_tile/emt_tile_place.png``, tile placement) shows it:

* the read registers of each bank lie along the north or south edge under
  their bank's third of the pins, with the bank's ECC trees next to them on the
  inside;
* the hash fills the west end of the middle rows, beside the key pins;
* the compare and merge logic lies in the middle towards the east, and the
  response logic south of it;
* the other flops of the key pipeline and the chains spread through the
  middle rows between the hash and the east pins.

The worst setup path at placement runs from the key's input register through
the hash to the address register of bank 3, whose pins are in the east third of
the south edge (slack -0.7 ps at SS, tile placement, 3_report_place).

Power grid
~~~~~~~~~~

The tile's grid is built by ``flow/tile/pdn.tcl``. M1 and M2 follow the
standard-cell rows, M5 straps run north to south and M6 straps run west to
east, and the V2 to V4 stacks join the rails to M5 where they cross. The M6
straps are the tile's supply pins, 15 of VDD and 15 of VSS across the core,
and the top lands on them from M7. The M5 straps stand 2.7 um apart, so that
every rail reaches a via stack within 1.35 um. At 5.4 um the routed tile
dropped 0.61%, most of it in the rails and the single-cut stacks from M2 to M5
(run tile-003).

The read data of all four banks arrives in the north and south quarters, next
to the ECC and compare trees that draw the peak current. Each of these quarters
(57.78 / 4 = 14.4 um) therefore gets int(14.4 / 5.4) = 2 extra M6 strap pairs
halfway between the regular ones, which is why the M6 straps of each net are
5.4 um apart in the middle and 2.7 um apart in the outer quarters. The M3
shapes are 0.09 um patches in the via stacks, which the grid generator marks
as fill.

The tables below are printed by ``scripts/grid_report.tcl`` (``make
grid-report``), which measures the grid from the special wires and pins of
VDD and VSS in a final database. They come from the final tile database of
tile run 005.

Power grid of ``emt_tile`` as built in ``6_final.odb``. The die is 119.88 x 60.48 um and the core starts at (2.16, 1.35) um. An offset is the first centre line's distance from the core's lower left corner.

.. list-table:: Straps and rails
   :header-rows: 1

   * - Layer
     - Net
     - Shape
     - Direction
     - Width (um)
     - Pitch (um)
     - Other steps (um)
     - Offset (um)
     - Lines
     - Shapes
     - Usual length (um)
   * - M1
     - VDD
     - followpin
     - horizontal
     - 0.018
     - 0.54
     - -
     - 0.27
     - 107
     - 107
     - 115.56
   * - M1
     - VSS
     - followpin
     - horizontal
     - 0.018
     - 0.54
     - -
     - 0
     - 108
     - 108
     - 115.56
   * - M2
     - VDD
     - followpin
     - horizontal
     - 0.018
     - 0.54
     - -
     - 0.27
     - 107
     - 107
     - 115.56
   * - M2
     - VSS
     - followpin
     - horizontal
     - 0.018
     - 0.54
     - -
     - 0
     - 108
     - 108
     - 115.56
   * - M3
     - VDD
     - drcfill
     - horizontal
     - 0.034
     - 0.54
     - -
     - 0.27
     - 107
     - 4601
     - 0.09
   * - M3
     - VSS
     - drcfill
     - horizontal
     - 0.034
     - 0.54
     - -
     - 0
     - 108
     - 4644
     - 0.09
   * - M5
     - VDD
     - stripe
     - vertical
     - 0.12
     - 2.7
     - -
     - 0.492
     - 43
     - 43
     - 57.286
   * - M5
     - VSS
     - stripe
     - vertical
     - 0.12
     - 2.7
     - -
     - 0.3
     - 43
     - 43
     - 57.826
   * - M6
     - VDD
     - stripe
     - horizontal
     - 0.288
     - 2.7
     - 5.4 (6)
     - 0.897
     - 15
     - 15
     - 115.56
   * - M6
     - VSS
     - stripe
     - horizontal
     - 0.288
     - 2.7
     - 5.4 (6)
     - 0.513
     - 15
     - 15
     - 115.56

The grid has no rings.

.. list-table:: Via arrays
   :header-rows: 1

   * - Cut layer
     - Cut (um)
     - Cut pitch (um)
     - Rows x columns (arrays)
     - Arrays
   * - V1
     - 0.018 x 0.018
     - 0.036 x 0.036
     - 1 x 3210 (215)
     - 215
   * - V2
     - 0.018 x 0.018
     - 0.036 x 0.036
     - 1 x 3 (9245)
     - 9245
   * - V3
     - 0.018 x 0.024
     - 0.052 x 0.058
     - 1 x 2 (9245)
     - 9245
   * - V4
     - 0.024 x 0.024
     - 0.058 x 0.058
     - 1 x 2 (9245)
     - 9245
   * - V5
     - 0.024 x 0.288
     - 0.058 x 0.322
     - 1 x 2 (1290)
     - 1290

.. list-table:: Supply pins
   :header-rows: 1

   * - Layer
     - Net
     - Shape
     - Direction
     - Width (um)
     - Pitch (um)
     - Other steps (um)
     - Offset (um)
     - Lines
     - Shapes
     - Usual length (um)
   * - M6
     - VDD
     - pin
     - horizontal
     - 0.288
     - 2.7
     - 5.4 (6)
     - 0.897
     - 15
     - 15
     - 115.56
   * - M6
     - VSS
     - pin
     - horizontal
     - 0.288
     - 2.7
     - 5.4 (6)
     - 0.513
     - 15
     - 15
     - 115.56

The tile's share of the IR budget is 0.3% of the supply at 1.0 times the peak
workload, 2.1 mV at 0.70 V, from the M6 pins to the cells. The tile is planned
at 16.8 mW (see the planned power below), or 24 mA at 0.70 V. Sign-off measured
0.25% (1.76 mV) on the routed tile with the bench's workload (run tile-004).

Top level
---------

Outline
~~~~~~~

The core is built from columns and bands, each sized by what it holds:

.. list-table::
   :header-rows: 1

   * - Part
     - Size
     - Holds
     - Reason
   * - West column
     - 24 um wide
     - move engine, BIST controller, AXI4-Lite slave, ingress register
     - the engine's request and response buses meet tile 0's west pins, and
       the AXI4-Lite pins stand on its south edge
   * - Tile columns
     - 8 x 119.88 um
     - one tile each, with its four banks above and below
     - the tile's LEF, frozen with release 1.0
   * - Tile channels
     - 7 x 9.936 um
     - the lookup bus and the chains, pin to pin
     - at most 10 um between tiles
   * - East strip
     - 8 um wide
     - egress register, output buffers, ties of tile 7's response inputs
     - the result pins face tile 7's lookup bus outputs
   * - Outer bands
     - 2 x 31.8 um
     - bumps, the M5 to M9 grid, the bank clock buffers, taps and fill
     - the ratio of about 3:1, with no logic added
   * - Bank rows
     - 2 x 84 um
     - banks 0 and 1 to the north, banks 2 and 3 to the south
     - the bank's height
   * - Bus channels
     - 2 x 30 um
     - the bank nets between a bank row and the tile row, the clock trunk
       2 um from the tile row, and a repeater lane
     - the horizontal tracks that the bank nets turn into
   * - Tile row
     - 60.48 um
     - the eight tiles
     - the tile's height

The width follows from the row of tiles, as in release 1.0. The core is
24 + 8 x 119.88 + 7 x 9.936 + 8 = 1,060.59 um wide, 1,060.61 um on the
0.054 um site grid, and the die, which adds 1.08 um (four rows) on every side
so that the outermost rails keep their vias, is 1,062.77 um wide. At 3:1 the
die is 354.26 um tall, which the 0.27 um row grid makes 354.24 um, a core of
352.08 um (1,304 rows). The die is 1,062.77 x 354.24 um (376,477 um2, 3.00:1).
``flow/top/outline.tcl`` derives the outline from the tile's and the bank's
LEF, the widths of the west column and the east strip in
``flow/top/config.mk`` and the target ratio.

The 123.6 um of the core's height that the bank rows and the tile row leave
go to the bus channels first. Each tile edge carries 788 bank nets (two banks'
266 read, address and enable nets each, and 256 write data nets shared by both
banks). They leave the banks' M4 pin columns in the gap between facing banks
and must spread across the tile's edge to its M5 pins, along M4 (0.048 um
pitch) and M6 (0.064 um pitch). A 15 um channel, as in release 1.0, holds
546 such tracks for the 788 nets, so part of the spreading had to happen in
the bank gap, among the pin columns and the grid's M5 and M6 straps. The
detailed router's first pass left 21,849 violations, the largest groups V4
cut spacing (3,161) and M5 shorts (2,824), and the route took 86 minutes
(top run 008 as rebuilt in sign-off run 003). At 30 um a channel holds 1,093
tracks. Built, the wider channels lowered global route's usage of M4 from
19.1% to 11.0% and of M5 from 22.5% to 18.8% (top run 009), but not the
detailed router's first pass, which left 25,692 violations with the same
largest groups (V4 cut spacing 3,796, M5 shorts 3,307; top run 010). Those
violations therefore come from the pin access at the macros rather than
from the channels' tracks. Each of the 12,608 bank nets grows by about 15 um, about 189 mm of
wire, 15% of release 1.0's 1,264 mm after global route.

The bank clock feeds and the read data grow with the channel. The read wire
between a bank pin and its tile edge must stay within the tile's 100 ps
budget for it (section "Bank clocks"). The bank clocks come about 15 um later
on their feed, which narrows the lower side of the R15 window, where the south
banks of release 1.0 were clocked 24.0 ps before their tile's earliest read
register at FF against the 10 ps bound (flat timing in sign-off run 003).

The outer bands take the remaining 2 x 31.8 um. Wider bus channels would
cost more wire on every bank net and more clock delay to the banks, and a
taller tile row or west column would add nothing that the data flow needs.
The bands carry the bumps and the grid, so that the bump arrays cover the
whole die with 21 x 7 bumps of each net, and the bank clock buffers, which
stand beside the banks' clock pins at the banks' outer edges. Taps and fill
take the rest, and no logic is placed there.

The top's own logic is 11,097 cells and 1,805 um2 at synthesis in release 1.0
(top synthesis, synth_stat). The scan swap of its 3,560 flops adds 3,560 x
0.0729 = 260 um2, so the logic fills 2,065 um2 of the west column's 24 x
352.08 = 8,450 um2 (24%). The cells crowd towards tile 0's west pins. Beside
the tile row the column holds only 1,452 um2, so at the placement density of
0.5 the logic spans about 170 um of the column's height, and the engine's
farthest registers stand about 115 um from tile 0's pins. The top maps to RVT
and LVT cells only, so synthesis gives no SLVT cell against the limit of 25%.
The west edge takes the keys, ``clk`` and ``rst_n``, 119 pins within 20 um of
the tile row. The south edge of the west column takes the AXI4-Lite, ``aclk``,
``aresetn`` and scan pins (see :doc:`integration`). Between 2 um and 23.08 um
it offers 219 slots on every second M5 track for 127 pins (58%). The AXI4-Lite
slave stands near them, below the tile row, and its requests cross to ``clk``
at the engine.

Against release 1.0 the outline costs 99,284 um2 (36%) of die area, the
bus channels' wire and nothing else. The figures of both releases, wire
length and power among them, are compared in runs/release-2.0.rst.

Banks
~~~~~

``fakeram7_256x256`` is 33.25 x 84 um, with every signal pin on M4 along its
left 84 um edge: the read data in the lowest 37 um, the write data above it,
and the address, enables and clock in the top 5 um. Each bank stands flush with
the outer edge of its row and with a side edge of its tile's column, and is
turned so that its pin edge faces the middle of the column and its read data
faces the tile:

.. list-table::
   :header-rows: 1

   * - Bank
     - Place
     - Orientation
     - Pin edge
   * - 0
     - north row, west
     - MY
     - east
   * - 1
     - north row, east
     - R0
     - west
   * - 2
     - south row, west
     - R180
     - east
   * - 3
     - south row, east
     - MX
     - west

No bank is turned by 90 degrees. The two banks of a row face each other across
a gap of 119.88 - 2 x 33.25 = 53.38 um. The bank nets are planned to leave
the M4 pins, jog on M6 over the banks and drop on M5 and M7 through the bus
channel to the tile's M5 pins. The 17,732 nets that run from macro pin to macro
pin (bank nets, lookup bus and chains) are marked so that repair never buffers
them, since the tile's port budgets assume a bare wire (top floorplan,
2_2_floorplan_macro log).

Placement blockages keep cells out of the tile channels, the bus channels over
each tile, apart from a 5.4 um lane along the middle of each, and the gaps
between facing banks. Cells may use the west column, the east strip, the
pockets where tile and bus channels meet, the slots between columns in the
bank rows and an 8 um strip at the outer end of each bank gap, beside the
bank clock pins. The outer bands take the bank clock buffers and no logic,
which the layout check holds on the placed and the final top.

Power grid
~~~~~~~~~~

The top's grid is built by ``flow/top/pdn.tcl``. M1 and M2 follow the
standard-cell rows, and M5 and M6 straps carry them up over the banks and the
logic around the tiles, with the same widths and pitches as in the tile. The M5
straps also cross every bank's M4 supply pins. M7 runs over everything and
lands on every tile's M6 supply pins. M8 and M9 carry power only. On each of
them VDD and VSS straps alternate every 5 um, placed so that two straps of
each net pass 5 um either side of every bump centre of that net. The M6 to M7
and M8 to M9 via arrays are built at cut pitches of 0.078 um and 0.114 um,
because the default arrays break the cut spacing rules on those layers.

Each supply has its own array of bumps at a 50 um pitch, set in
``flow/top/bumps.tcl``. VDD bumps are centred at (20 + 50i, 20 + 50j) um and
VSS bumps at (45 + 50i, 45 + 50j) um, so the VSS array is offset by 25 um in x
and y. A bump is listed only if its 16 um pad lies on the die, which gives
21 x 7 = 147 bumps of each net over the whole die. The grid takes its supply on M9 at the four
crossings of each bump's own M8 and M9 straps under its pad, 5 um either side
of its centre. Sign-off reads these points as the sources of its drop
analysis, and the report checks each of them against the M9 wires of its net.

The tables below are printed by ``scripts/grid_report.tcl`` (``make
grid-report``) from the final top database of top run 010 in sign-off run
004. VSS has one M7 strap more than the regular ones, in the channel between
tiles 0 and 1, which gives its two unequal steps.

Power grid of ``emt_top`` as built in ``6_final.odb``. The die is 1062.774 x 354.24 um and the core starts at (1.08, 1.08) um. An offset is the first centre line's distance from the core's lower left corner.

.. list-table:: Straps and rails
   :header-rows: 1

   * - Layer
     - Net
     - Shape
     - Direction
     - Width (um)
     - Pitch (um)
     - Other steps (um)
     - Offset (um)
     - Lines
     - Shapes
     - Usual length (um)
   * - M1
     - VDD
     - followpin
     - horizontal
     - 0.018
     - 0.54
     - -
     - 0.27
     - 652
     - 3804
     - 5.886
   * - M1
     - VSS
     - followpin
     - horizontal
     - 0.018
     - 0.54
     - -
     - 0
     - 653
     - 3820
     - 5.886
   * - M2
     - VDD
     - followpin
     - horizontal
     - 0.018
     - 0.54
     - -
     - 0.27
     - 652
     - 3804
     - 5.886
   * - M2
     - VSS
     - followpin
     - horizontal
     - 0.018
     - 0.54
     - -
     - 0
     - 653
     - 3820
     - 5.886
   * - M3
     - VDD
     - drcfill
     - horizontal
     - 0.034
     - 0.54
     - -
     - 0.27
     - 652
     - 97532
     - 0.09
   * - M3
     - VSS
     - drcfill
     - horizontal
     - 0.034
     - 0.54
     - -
     - 0
     - 653
     - 98665
     - 0.09
   * - M5
     - VDD
     - stripe
     - vertical
     - 0.12
     - 2.7
     - -
     - 0.492
     - 393
     - 755
     - 143.354
   * - M5
     - VSS
     - stripe
     - vertical
     - 0.12
     - 2.7
     - -
     - 0.3
     - 393
     - 755
     - 143.686
   * - M6
     - VDD
     - stripe
     - horizontal
     - 0.288
     - 5.4
     - -
     - 0.897
     - 66
     - 162
     - 5.52
   * - M6
     - VSS
     - stripe
     - horizontal
     - 0.288
     - 5.4
     - -
     - 0.513
     - 66
     - 162
     - 1060.432
   * - M7
     - VDD
     - stripe
     - vertical
     - 0.544
     - 10.8
     - -
     - 7.4
     - 98
     - 98
     - 351.288
   * - M7
     - VSS
     - stripe
     - vertical
     - 0.544
     - 10.8
     - 6.488 (1), 4.312 (1)
     - 2
     - 100
     - 102
     - 351.288
   * - M8
     - VDD
     - stripe
     - horizontal
     - 1.6
     - 10
     - -
     - 3.92
     - 35
     - 35
     - 1062.774
   * - M8
     - VSS
     - stripe
     - horizontal
     - 1.6
     - 10
     - -
     - 8.92
     - 35
     - 35
     - 1062.774
   * - M9
     - VDD
     - stripe
     - vertical
     - 1.6
     - 10
     - -
     - 3.92
     - 106
     - 106
     - 354.24
   * - M9
     - VSS
     - stripe
     - vertical
     - 1.6
     - 10
     - -
     - 8.92
     - 106
     - 106
     - 354.24

The grid has no rings.

.. list-table:: Via arrays
   :header-rows: 1

   * - Cut layer
     - Cut (um)
     - Cut pitch (um)
     - Rows x columns (arrays)
     - Arrays
   * - V1
     - 0.018 x 0.018
     - 0.036 x 0.036
     - 1 x 163 (4676), 1 x 166 (891), 1 x 610 (891), 2 other shapes
     - 7624
   * - V2
     - 0.018 x 0.018
     - 0.036 x 0.036
     - 1 x 3 (196197)
     - 196197
   * - V3
     - 0.018 x 0.024
     - 0.052 x 0.058
     - 1 x 2 (196197)
     - 196197
   * - V4
     - 0.024 x 0.024
     - 0.058 x 0.058
     - 1 x 2 (282701)
     - 282701
   * - V4
     - 0.024 x 0.024
     - -
     - 1 x 1 (218)
     - 218
   * - V5
     - 0.024 x 0.288
     - 0.058 x 0.322
     - 1 x 2 (43188)
     - 43188
   * - V6
     - 0.032 x 0.032
     - 0.078 x 0.078
     - 4 x 7 (13411), 4 x 3 (27), 4 x 6 (25), 1 other shapes
     - 13480
   * - V7
     - 0.032 x 0.032
     - 0.078 x 0.078
     - 21 x 7 (6902)
     - 6902
   * - V8
     - 0.04 x 0.04
     - 0.114 x 0.114
     - 14 x 14 (7420)
     - 7420

.. list-table:: Supply pins
   :header-rows: 1

   * - Layer
     - Net
     - Shape
     - Direction
     - Width (um)
     - Pitch (um)
     - Other steps (um)
     - Offset (um)
     - Lines
     - Shapes
     - Usual length (um)
   * - M9
     - VDD
     - pin
     - vertical
     - 1.6
     - 10
     - -
     - 3.92
     - 106
     - 106
     - 354.24
   * - M9
     - VSS
     - pin
     - vertical
     - 1.6
     - 10
     - -
     - 8.92
     - 106
     - 106
     - 354.24

Besides these, 564 pin shapes narrower than 0.05 um stand where straps meet the die edge.

.. list-table:: Supply pins of the macros
   :header-rows: 1

   * - Macro (placed)
     - Net
     - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Other steps (um)
     - First (um)
     - Lines
   * - ``fakeram7_256x256`` (32)
     - VSS
     - M4
     - horizontal
     - 0.096
     - 0.768
     - -
     - 0.048
     - 110
   * - ``fakeram7_256x256`` (32)
     - VDD
     - M4
     - horizontal
     - 0.096
     - 0.768
     - -
     - 0.432
     - 109
   * - ``emt_tile`` (8)
     - VSS
     - M6
     - horizontal
     - 0.288
     - 2.7
     - 5.4 (6)
     - 1.863
     - 15
   * - ``emt_tile`` (8)
     - VDD
     - M6
     - horizontal
     - 0.288
     - 2.7
     - 5.4 (6)
     - 2.247
     - 15

A macro pin's first centre line is measured from the macro's own origin.

.. list-table:: Bumps
   :header-rows: 1

   * - Net
     - Bumps
     - Columns x rows
     - Pitch (um)
     - First centre (um)
     - Pad (um)
   * - VDD
     - 147
     - 21 x 7
     - 50
     - (20, 20)
     - 16
   * - VSS
     - 147
     - 21 x 7
     - 50
     - (45, 45)
     - 16

.. list-table:: Supply sources
   :header-rows: 1

   * - Net
     - Points
     - Layer
     - On a wire of the net
     - At the bump feed points
   * - VDD
     - 588
     - M9
     - 588
     - 588 of 588
   * - VSS
     - 588
     - M9
     - 588
     - 588 of 588

IR budget and planned power
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block may drop 3% of the supply at 1.25 times the peak workload. Static
drop scales with current, so this is 3 / 1.25 = 2.4% at 1.0 times the peak,
split as 0.3% in the tile and 2.1% in the top grid (14.7 mV at 0.70 V). At
1.25 times the shares are 0.375% and 2.625%.

.. list-table::
   :header-rows: 1

   * - Load
     - Count
     - Each
     - Total
   * - Bank
     - 32
     - 8 mW
     - 256 mW
   * - Tile
     - 8
     - 16.8 mW
     - 134.4 mW
   * - Top logic
     - 1
     - 9.6 mW
     - 9.6 mW
   * - Block
     -
     -
     - 400 mW

The plan gives about 400 mW in all and 8 mW a bank at peak. The other 144 mW
are split between the tiles and the top logic by their planned cells,
21,000 a tile and 12,000 at the top, so the top takes
144 x 12,000 / (12,000 + 8 x 21,000) = 9.6 mW. At 0.70 V the block draws
571 mA, or 3.9 mA per bump of each net (5.4 mA on release 1.0's 105 bumps). The bank figure is a plan value and
not taken from the macro's view.

Sign-off's power takes a bank's power from its Liberty view, whose read
energy gives each bank 3.39 mW on the bench's peak window (2.96 mW internal,
0.30 mW switching, 0.13 mW leakage; mean of the 32 banks, 3.37 to 3.40 mW, in
power/instances.tsv of the top's sign-off in run top-002). The specification
fixes 8 mW a bank at that load, so ``signoff/emt_top.toml`` adds
8 - 3.39 = 4.61 mW to every bank (``power.macro_mw``), and the top's IR check
runs at 8 mW a bank.

On the same window sign-off measured 18.28 mW for a tile (tile run 006),
9% more than the plan's 16.8 mW, and 4.26 mW for the top's own cells (top run
008), less than half of the plan's 9.6 mW. With every bank at 8 mW the block
then draws 406.5 mW, which is the IR map's measured load at 1.0 times.

Before the block was built, ``scripts/ir_estimate.tcl`` solved the top grid
alone at the planned powers, with the top logic's current entering at the taps
of the west column. It ran only on earlier floorplans, a 1,059.21 x 260.82 um
outline that was stopped after its first solve and a 1,057.32 x 258.66 um
outline with a placeholder tile. It gave 1.22% to 1.39% of the supply at 1.0
times and up to 1.56% at 1.25 times. Those figures are the plan's estimate
from an earlier floorplan. They do not describe the built outline of
1,062.77 x 260.82 um and judge nothing.

The built grids of release 1.0 take these parts of the supply at 1.25 times
(IR map on top run 008 and tile run 006, described in the section below):

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Planned load
     - Measured peak load
   * - Top
     - 2.625%
     - 1.76% on VDD, 1.87% on VSS
     - 1.91% on VDD, 2.04% on VSS
   * - Tile
     - 0.375%
     - 0.43% on VDD, 0.41% on VSS
     - 0.33% on VDD, 0.35% on VSS

Under the planned load the tile exceeds its share on both rails. The IR map
judges only the sum of both levels against 3%, so the split serves as a guide
there. Sign-off's own check holds each level to its share at 1.0 times.

IR drop as built
~~~~~~~~~~~~~~~~

``make ir-map`` solves both grids as built on their final databases at 1.25
times the peak workload, under two loads, and adds the worst drop of each
level under each. It draws each rail of the top under both
(``runs/emt_top_ir_vdd.png`` and ``runs/emt_top_ir_vss.png`` show the planned
load).

* The planned load gives every bank 8 mW and spreads the planned logic power
  over the placed cells in proportion to their OpenSTA power at a toggle rate
  of 0.5.
* The measured peak load gives every standard cell its own power from
  sign-off's power report of the bench's peak window, and every bank 8 mW.
  The top's report lists each tile as a single instance without power,
  because the top's sign-off reads the tile through its Liberty view, so every
  tile carries the total of the tile's report.

The check fails if either load exceeds 3% on either rail, and also if a power
report is missing, cannot be read, or lacks a row for any instance of its
database. You point it at other databases and reports with ``IR_TOP_ODB``,
``IR_TILE_ODB``, ``IR_TOP_POWER`` and ``IR_TILE_POWER``. A run takes 10 to
12 minutes.

Sign-off's own ``ir`` check solves each level at 1.0 times with the power of
its workload, every bank at 8 mW. The planned-load and sign-off figures come
from top run 008 and tile run 006 in sign-off run 002 (the IR map, and both
sign-offs' ``ir`` items), which gave the same drops as top run 003 and tile
run 005. The measured-load figures come from the IR map, measured peak load,
on top run 008 and tile run 006. Release 1.1 replaces the top with its ECO,
and its rows come from the IR map on ECO run 003's database with that run's
sign-off power report and the tile's release run of this build. They equal
release 1.0's to the last digit, since the ECO changes 0.3% of the top's own
cell area and 0.01 mW of its power.

.. list-table:: Both levels at 1.25 times
   :header-rows: 1

   * - Rail
     - Load and run
     - Top
     - Tile
     - Sum
     - Limit
   * - VDD
     - IR map, planned load, on top run 008 and tile run 006
     - 12.30 mV, 1.76%
     - 3.04 mV, 0.43%
     - 15.34 mV, 2.19%
     - 3%
   * - VDD
     - IR map, measured peak load, on top run 008 and tile run 006
     - 13.40 mV, 1.91%
     - 2.33 mV, 0.33%
     - 15.73 mV, 2.25%
     - 3%
   * - VDD
     - Release 1.1, IR map, measured peak load, on ECO run 003 and tile run 006
     - 13.40 mV, 1.91%
     - 2.33 mV, 0.33%
     - 15.73 mV, 2.25%
     - 3%
   * - VSS
     - IR map, planned load, on top run 008 and tile run 006
     - 13.10 mV, 1.87%
     - 2.84 mV, 0.41%
     - 15.94 mV, 2.28%
     - 3%
   * - VSS
     - IR map, measured peak load, on top run 008 and tile run 006
     - 14.30 mV, 2.04%
     - 2.46 mV, 0.35%
     - 16.76 mV, 2.39%
     - 3%
   * - VSS
     - Release 1.1, IR map, measured peak load, on ECO run 003 and tile run 006
     - 14.30 mV, 2.04%
     - 2.46 mV, 0.35%
     - 16.76 mV, 2.39%
     - 3%

.. list-table:: Sign-off's own check at 1.0 times
   :header-rows: 1

   * - Rail
     - Top, top run 008
     - Tile, tile run 006
   * - VDD
     - 1.65% (limit 2.1%)
     - 0.27% (limit 0.3%)
   * - VSS
     - 1.69% (limit 2.1%)
     - 0.28% (limit 0.3%)

The measured peak load draws 508.1 mW at 1.25 times against the planned
500 mW. Each tile carries 22.85 mW instead of 21 mW and the top's own cells
5.32 mW instead of 12 mW, so the top's drop grows by 1.1 and 1.2 mV. The
tile's own drop falls by 0.7 mV on VDD and 0.4 mV on VSS although its power
rises, because the measured power lies differently over its cells than the
planned spread. The worst rail is VSS at 2.39%, which leaves 0.61% of the
limit.

Sign-off's own VSS drops at 1.0 times, scaled by 1.25, give
(11.9 + 1.97) x 1.25 = 17.3 mV, or 2.48%. The tile's part agrees with the
map's 2.46 mV. The top's part reads 0.6 mV lower in the map, whose M8 and M9
take the extraction rules' 0.34 and 0.36 ohm per square where sign-off takes
0.401.

Under both loads the worst top drop lands at tile 7's supply pins for VDD and
at tile 1's for VSS, in the middle of the row between the bump rows.

Clocking
--------

Clocks
~~~~~~

``clk`` (909 ps) clocks the tiles, the banks, the move engine and the BIST
controller. ``aclk`` (1,818 ps) clocks the AXI4-Lite slave. It is divided from
``clk`` outside the block, and each of its rising edges falls within 20 ps of
every second rising edge of ``clk`` at the ports. The constraints start both
clocks at time 0 and add the 20 ps to the uncertainty of every path between
them, which gives 47 ps for setup and 30 ps for hold.

Clock trees
~~~~~~~~~~~

The top's clock is built in three parts, because the stock tree builder put
the eight tiles on a macro tree across the 1 mm row and padded every register
branch to match it. That spread the tile clock pins over 155 ps and the top's
registers from 800 to 1,620 ps at SS. The tile and bank clock pins, and the
registers along the row and in the east strip, are therefore taken off the
clock before the tree builder runs, and it builds the register trees of the
west column alone, for ``clk`` and for ``aclk``.

Before it, the pre-tree hook sizes every clock gate to ``ICGx4`` and hangs
the gate's registers on leaf buffers (``BUFx12f``) of at most 24 registers
within 50 um of half perimeter, cut in halves across the longer side of their
spread. A gate with more than six leaves drives them through branch buffers
(``BUFx16f``) of six leaves each. Leaves cut by height alone spanned up to
118 um, and their branches reached 84.5 ps of slew at TT (top run 003). The
tree builder then buffers each gate, branch and leaf net.

After it, the post-tree hook adds:

* a trunk from the ``clk`` port along the north bus channel, with a repeater
  every 130 um, to a root at the middle of the tile row, and a mirrored tree of
  three levels from the root to the eight tile clock pins. All buffers are
  ``BUFx16f`` 2 um above the tile row, inside the strip that the bank nets
  cross rather than in the channel's repeater lane, because the branches
  end at the tiles' corners. The branches are mirror images,
  except tile 0's leaf buffer, which stands beside the tile's clock pin on
  its west edge. Reached from the bus channel, that pin's wire ran 38 um down
  among the west column's cells and read 72.0 ps of slew at SS in release
  1.0, where the other tiles' pins, reached down an empty tile channel, read
  53.8 to 57.8 ps;
* for each tile, a bank feed for each bank row from the trunk buffer beside
  the tile's clock pin, with a repeater in the south bus channel for the
  south row, and a ``BUFx12f`` at every bank clock pin;
* a buffer from the north bank feed of the nearest tile for the registers
  along the row (the reset line) and for the east strip;
* for the ``clk`` register tree, a return path from the last trunk repeater
  back to the west column with the same repeaters and spacing, and for
  ``aclk`` an out-and-back path of the same kind along the south bus channel.
  A chain of small delay buffers alone shrank to 55% of its SS delay at FF,
  while the trunk's wires keep 74%, and registers balanced at SS that way came
  93 ps before the tiles' at FF;
* a non-default rule of double spacing on every trunk, feed and return net
  and on both clock ports' nets. In top run 003 the routed trunk in the
  crowded north channel came out slower than its estimate and the lone
  ``aclk`` trunk in the south channel faster, so the ``aclk`` registers were
  clocked 47 ps before the ``clk`` registers, where the estimate had them
  within 7.5 ps. Top run 004 gave these nets double width as well, and the
  detailed router was left with about 100 markers of the rule that M3 and M4
  shapes be rectangles, where the wide wires met pins;
* delay buffers in rounds measured at SS and FF, each corner in an OpenROAD
  session of its own, taking at each round the count that leaves the smaller
  of the two corners' gaps. The top's ``clk`` registers are matched to the
  tiles' registers (the tile pin's arrival plus the mean of the tile's clock
  tree paths from its Liberty view), with the delay ahead of the trunk's root
  where the register tree is the later one. Each group along the row and the
  east strip is matched to its own tile, and ``aclk`` to ``clk``. Every
  latency is taken midway between early and late, as sign-off takes it for
  the mean that the port budgets count from. Until a tree's delay per buffer
  has been measured, its chain stops short of either corner's gap, since a
  chain that overshoots cannot be taken back.

The balance and the repair after it estimate the clock wires at M5's
resistance and 0.115 fF a micron, which the routed trunk nets of top run 005
extract to (0.08 to 0.12 fF a micron). At M5's own capacitance of 0.172 fF a
micron the estimate made the wire from tile 7's bank feed to the east strip
29 ps slower than routed, and the routed east strip came 83 ps before the
mean of the ``clk`` registers at SS, against the port skew limit of 5% of
the period (45.5 ps).

The flow's own constraints add 25 ps of hold and 20 ps of setup uncertainty to
every path between ``clk`` and ``aclk``, so that repair before routing covers
what the estimated clock wires miss. Sign-off times the crossing with the
figures above.

After routing, the routed ECO stage (``flow/top/routed_eco.tcl``) reads the
extracted wires and the flow's constraints, with their margins, and repairs
slew, setup and hold; only the changed nets are routed again, while every
other net's wires are held as fixed shapes. It first puts two ``BUFx4f``
behind the key registers' own root buffer. Their tree is balanced to 25 ps
before the mean of the ``clk`` registers at the tree stage, and routed, the
mean came later against them than estimated: in top run 010 the keys were
clocked 47.9 ps before it at FF and 45.1 ps at TT, outside sign-off's
45.5 ps for port registers, while their hold at FF kept 40.2 ps. The two
buffers move them about 22 ps later at FF and 40 ps at SS. The same cause
moves the two row groups that hold port registers, the east strip's egress
registers and the reset line's first register beside tile 1: the tree
builder's register trees in the west column extract slower than their
estimate, while the trunk's row buffers keep theirs (top run 012: the
engine's registers at 720.3 ps at SS, against 677.5 ps estimated), so the
egress registers were clocked 56.1 ps before the ``clk`` mean at SS in
sign-off. The ECO measures each of the two groups against the mean of the
``clk`` registers at SS and FF on the extracted wires, and puts ``BUFx4f``
buffers ahead of the group's row buffer, each worth about 20 ps at SS and
11 ps at FF, in the count that leaves the smaller worst gap of the two
corners. On top run 012's routed database it measured the egress registers
54.7 ps before the mean at SS and 36.3 ps at FF, and the reset line's
register 46.0 ps and 38.9 ps, and gave each three buffers. It also gives each register whose
clock pin is over 60 ps of slew at SS a ``BUFx12f`` repeater of its own,
placed at the register: a tree leaf whose wire runs far to one register left
``u_engine.req_valid``'s clock pin at 68.1 ps at TT in top run 006, 90 um from
its leaf buffer. The repeater delays that register's clock by its own delay,
which the repair after it sees. A macro's clock pin gets no repeater: a tile's
``clk`` pin leads into the tile's own tree, whose view takes the pin's slew
into its arcs, and a repeater there delays the whole tile. In top run 007 a
repeater on tile 0's ``clk`` pin (71.4 ps at SS) left flat timing with a hold
miss of -3.9 ps at FF into tile 0, which the tile's view did not show; in top
run 008 the pin is left at 72.0 ps at SS (the other seven tiles' pins read
53.8 to 57.8 ps), and flat timing, which times the tile's own tree from that
pin, passes.

Bank clocks
~~~~~~~~~~~

A tile's index and read registers must be clocked after their banks, within a
window that the banks' typical-only view sets. All bank figures below carry
the 10% macro derate and are estimates.

.. list-table::
   :header-rows: 1

   * - Bound
     - Corner
     - Set by
   * - at least 10 ps after the bank
     - FF
     - the bank's address hold of 50 ps, 55 ps with the derate. The tile's
       budget counts on the index register's clock-to-output and the wire for
       45 ps of it, and the clock offset covers the other 10 ps.
   * - at most 200 ps after the bank
     - SS
     - the read data's early clock-to-output of 196 ps (218 ps typical less
       10%). A tile register clocked more than 200 ps after its bank would see
       the new data within its hold window.

The window fixes the tile's budgets on its bank ports, with at most 100 ps for
the top's wire between a tile edge and a bank pin:

.. list-table::
   :header-rows: 1

   * - Tile ports
     - Late budget
     - Early budget
   * - ``bank*_addr``, ``bank*_ce``, ``bank*_we``, ``*_wdata``
     - 100 + 55 + 200 = 355 ps
     - 10 - 55 = -45 ps
   * - ``bank*_rdata``
     - 240 + 100 - 10 = 330 ps
     - 196 - 200 = -4 ps

The bank clock pins are taken off the clock net before clock tree synthesis.
After it, every bank gets a ``BUFx12f`` at its clock pin, driven from its
row's feed, which leaves the trunk buffer beside the tile's clock pin. A bank
then sees the tile pin's clock plus its feed and buffer, and the tile's own
insertion delay keeps its registers later. A first trial drove the two banks
of a row from one ``BUFx4`` at the tile corner, which took 233 ps to reach the
far bank's pin. The banks' clock pins sit at their far edges, so the south
row's feed crosses the tile, and without its repeater in the south bus
channel it ran 200 um at 0.29 ns of slew, and the south banks came 40 to 50 ps
after the north ones at FF (top run 003). The window can only be seen in flat
timing across both levels.

Differences from the plan
-------------------------

The flow scripts differ from the physical plan in these points, which stay
open until the plan or the scripts change:

* The top outline is 1,062.77 x 354.24 um (3.00:1) instead of the estimated
  1,050 x 290 um (3.6:1), with 30 um bus channels and two 31.8 um outer
  bands where the plan had 15 um channels and none.
* The tile's north and south pins are on M5 only. The tile routes up to M6, so
  M7 reaches them only through M5 in the bus channel.
* The ``aclk`` tree is balanced to ``clk`` by delay at its root, as described
  above, not by a common tree.
* The IR estimate splits the logic power by 21,000 cells a tile, where the
  plan carries about 24,000.
