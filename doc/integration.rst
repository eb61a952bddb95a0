Integration guide
=================

``emt_top`` is a hard block in ASAP7. It contains the eight stage tiles, the 32
SRAM banks, the move engine, the BIST controller and the AXI4-Lite slave, and
runs from one supply pair. Keys enter on the west edge and results leave on
the east edge, and the AXI4-Lite, ``aclk`` and scan pins are on the south edge.
You place it as one macro, feed it from a bump array over its whole area, and
connect the ports described in :doc:`interface`. How the outline, grid and
clocking are derived is explained in :doc:`floorplan`.

Figures marked "top run 010" or "tile run 006" come from the builds that
the views describe, both made by ``make signoff`` from a clean checkout in
sign-off run 004 (the tile rebuilt equal to tile run 006 in every recorded
figure, and its netlist and views byte for byte). Figures marked with an
earlier run were measured there and have not been measured again.

Outline and tile row
--------------------

The block is a rectangle with its origin at the lower left corner, 1,062.77
x 354.24 um (3.00:1) in the LEF of top run 010, with tile channels of 9.912
to 9.960 um. The width follows from the tile row. The height holds the two
bank rows, the bus channels between them and the tiles, and an outer band
along the north and the south edge that carries the supply mesh and no
logic.

The eight tiles stand in one row, unrotated (R0), between the north and south
bank rows, with the west column (engine, BIST, AXI4-Lite slave, ingress
register) to their west and the east strip (egress register) to their east.
Each tile is 119.88 x 60.48 um. In top run 010 the row spans y = 146.88 to
207.36 um:

.. list-table::
   :header-rows: 1

   * - Tile
     - x of lower left corner (um)
   * - 0
     - 25.104
   * - 1
     - 154.896
   * - 2
     - 284.736
   * - 3
     - 414.528
   * - 4
     - 544.368
   * - 5
     - 674.160
   * - 6
     - 804.000
   * - 7
     - 933.792

You do not connect to the tiles. They matter to you only as the source of
the lookup latency along the row and of the supply current under the bumps.

Pins
----

Every signal pin is a 0.084 x 0.024 um rectangle on M4 on the west and east
edges and a 0.024 x 0.084 um rectangle on M5 on the south edge, at least two
tracks (0.096 um) from its neighbour. The north edge has no pins. The flow
gives each group of ports a region of its edge, and the pin placer chooses the
order inside the region to suit the placement. The order is therefore not
fixed between builds, and you take it from the LEF of the build that you
integrate.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Region
     - Placed in top run 010
   * - West
     - ``clk``, ``rst_n``, ``key_valid``, ``key_data``, ``key_tag``
     - 119
     - M4
     - the tile row widened by 20 um each way, y = 126.88 to 227.36 um
     - y = 171.47 to 182.70 um, ``clk`` at 227.34 um
   * - East
     - ``res_*``
     - 37
     - M4
     - level with the tile row, y = 146.88 to 207.36 um
     - y = 175.40 to 178.86 um
   * - South, west end
     - ``axi_*``, ``aclk``, ``aresetn``, ``scan_en``, ``scan_in[8:0]``,
       ``scan_out[8:0]``
     - 127
     - M5
     - x = 2 to 23.08 um
     - x = 2.03 to 23.05 um, ``scan_out`` at 11.53 to 12.30 um

The keys feed the ingress register in the west column, so their region is
centred on the tile row. Chains 0 to 7 end in tile 7, so their outputs leave
under the east strip.

Keep-outs and routing layers
----------------------------

The block routes its signals on M2 to M7. M8 and M9 carry the supply mesh
only, and the M9 straps are the block's supply pins. The LEF is an abstract
in which every layer that the block uses, M1 to M9, is blocked over the whole
outline, pins aside. You cannot route across the block on any layer, and you
reach each signal pin from outside its edge on the pin's own layer. The LEF
defines no halo. The standard-cell rows keep 1.08 um from the edge, but the
M8 and M9 straps run out to the edge of the outline, so you keep your chip's
spacing for those layers between the block and its neighbours.

Supplies and bumps
------------------

The block has one supply pair, VDD and VSS, with no other domain. Its supply
pins are the M9 straps of its M8 and M9 mesh, and the block expects to be fed
from bumps above it. The straps are 1.6 um wide and alternate between VDD and
VSS every 5 um, so each net has a strap every 10 um. In top run 008 the first
VDD strap is centred at x = 5 um and the first VSS strap at x = 10 um, and
each net has 106 straps. The grid as built, layer by layer, is tabulated in
:doc:`floorplan`, section "Power grid".

.. list-table::
   :header-rows: 1

   * - Net
     - Bump centres (um)
     - Pitch
     - Bumps
   * - VDD
     - (20 + 50i, 20 + 50j)
     - 50 um
     - 147 (21 x 7)
   * - VSS
     - (45 + 50i, 45 + 50j)
     - 50 um
     - 147 (21 x 7)

Each bump has a 16 um pad, and only bumps whose pad lies on the die are
counted. The grid takes its supply at the four points 5 um either side of each
bump centre in x and y, where two M9 straps of the bump's own net pass under
the pad. These 588 points of each net are the sources in the sign-off
settings, and the grid report finds every one of them on an M9 strap of its
net. If your bump map differs, change ``flow/top/bumps.tcl`` so that the mesh
and the feed points follow it. Inside the block the tiles' supply pins are M6
straps, which the top reaches from M7. You do not connect to them.

The block may drop 3% of the supply at 1.25 times its peak workload, which is
2.4% at 1.0 times (0.3% in the tiles and 2.1% in the top grid). Sign-off
measured 1.69% (11.85 mV) on the top grid with its workload and 8 mW a bank
(top run 008), and the IR map at 1.25 times the planned peak gives 2.19% on
VDD and 2.28% on VSS for both levels together (top run 008 with tile run
006). Any drop in the package and the bumps comes on top of this. The planned power is about 400 mW, or 571 mA at 0.70 V
(3.9 mA a bump).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Waveform
     - Edge
     - Clocks
   * - ``clk``
     - 909 ps
     - rises at 0, falls at 454.5 ps
     - west
     - tiles, banks, move engine, BIST controller, ingress and egress
       registers
   * - ``aclk``
     - 1,818 ps
     - rises at 0, falls at 909 ps
     - south
     - AXI4-Lite slave and its register file

``aclk`` must be divided from ``clk`` outside the block, so that each rising
edge of ``aclk`` coincides with every second rising edge of ``clk``. At the
block's ports the two rising edges must lie within 20 ps of each other. No
synchronizer stands between the domains, and the constraints time every path
between them with these 20 ps added to the uncertainty (47 ps for setup and
30 ps for hold). A larger offset is not covered by the timing of the command
and status hand-over between the AXI4-Lite slave and the engine. Inside the
block the two register trees are balanced to each other, so you align the
edges at the ports and not deeper.

The clock insertion delay is the mean clock arrival at the block's registers.
Sign-off's clock check reported these means in both modes (top run 008):

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 664.8 ps
     - 535.1 ps
     - 459.4 ps
   * - ``aclk``
     - 636.9 ps
     - 508.0 ps
     - 432.0 ps

Its clock skew figure was 69.1 ps and its port skew figure, which it holds to
45.5 ps against the mean, 21.8 ps. The Liberty views
carry the insertion delay in every clock-to-output arc.

In the shift mode both clock ports carry the same 100 MHz shift clock. The
constraints assume a ``BUFx8_ASAP7_75t_R`` driving each clock port.

Resets
------

Both resets are active low and synchronous to their own clocks, so the clock
must run while a reset is low. The two resets may be applied in either order
or alone. The core reset reaches tile k k cycles after the port, along a
registered line beside the tile row.

The core reset also drops the AXI4-Lite slave's readies at the ``aclk`` edge
that samples it low, through gates alone, and a ready must be settled 910 ps
before that edge. So you must change ``rst_n`` only within 180 ps after a
rising edge of ``aclk``. ``aresetn`` reaches registers only and must change
within 910 ps after a rising edge of ``aclk``, as the other AXI4-Lite inputs
do. During an AXI reset the master must keep its valids low (AXI4, A3.1.2),
so no transfer is accepted at an edge that samples ``aresetn`` low. A core reset then
covers two ``clk`` edges at least, and one ``aclk`` edge with ``aresetn`` low
is enough. The block itself also handles ``rst_n`` low for a single ``clk``
edge.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Alone, it
   * - ``rst_n``
     - ``clk``
     - resets the tiles, the move engine and the BIST controller. Keys taken
       while it is low are dropped, and ``axi_awready``, ``axi_wready`` and
       ``axi_arready`` are low. Results of keys taken before the reset may still come
       out after the first seven edges that sample it low. From the eighth
       edge on ``res_valid`` stays low until the first key taken after the
       reset has its result. ``engine_ready`` stays low from the reset's
       first cycle to the end of the 256-cycle clear that follows, and a
       pending command ends with result "aborted".
   * - ``aresetn``
     - ``aclk``
     - resets the AXI4-Lite slave and its register file and leaves the
       pipeline running. A command already handed to the engine completes,
       its result is lost, and ``STATUS`` shows busy until the engine is idle,
       then result "none".

Keys presented during the clear after a core reset return hit, occupancy and
error flag 0, and a start written during the clear is refused with SLVERR.
``BIST_FAIL`` reads 0 after a core reset and keeps its value through an AXI
reset alone. The full rules are in the section "Clocks and resets" of
:doc:`specification`.

Scan
----

Every flop is a mux-D scan flop with an inverted output, so every flop in a
chain inverts the data. Clock gates are ICGs whose test enable is
``scan_en``, so the gated clocks run during shift. The chains are stitched
after placement and exist in the netlists only. In the RTL ``scan_out[8]`` is
tied low.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Path
     - Flops in top run 012
   * - 0 to 7
     - ``clk``
     - ``scan_in[i]``, chain i of tiles 0 to 7 in order, then the top's
       ``clk`` flops: a band of the egress register, a share of the reset
       line and a band of the west column, ``scan_out[i]``
     - 4,759, 4,768, 4,767, 4,769, 4,768, 4,767, 4,767 and 4,768
   * - 8
     - ``aclk``
     - ``scan_in[8]``, the top's ``aclk`` flops, ``scan_out[8]``
     - 310

The lengths come from the scan shift simulation (``make scan-shift``), where
the traced and the simulated lengths agree. A tile's chains hold 544 or 545
flops. A chain never mixes clocks. At 100 MHz the longest chain takes 47.7 us
to load. Each tile's scan inputs are driven as in the RTL: tile 0's from the
``scan_in`` ports and each other tile's from the tile before it.

To shift, set ``scan_en`` to 1 and drive the shift clock into both ``clk`` and
``aclk``. In functional mode ``scan_en`` must be 0. No capture mode is
constrained.

Constraints and budgets
-----------------------

A port budget is the delay allowed outside the block. It is counted from the
mean arrival of the clock at the block's registers, not from the clock port,
so you add the block's insertion delay when you budget the chip-level path.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max and min
     - Output delay, max and min
   * - ``key_*``
     - ``clk``
     - 365 ps, 0
     -
   * - ``res_*``
     - ``clk``
     -
     - 410 ps, 0
   * - ``axi_*``
     - ``aclk``
     - 910 ps, 0
     - 910 ps, 0
   * - ``rst_n``
     - ``clk``
     - 180 ps, 0
     -
   * - ``aresetn``
     - ``aclk``
     - 910 ps, 0
     -
   * - ``scan_en``, ``scan_in[7:0]``
     - ``clk``
     - 180 ps, 0
     -
   * - ``scan_out[7:0]``
     - ``clk``
     -
     - 410 ps, 0
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``aclk``
     - 910 ps, 0
     - 910 ps, 0

The key, result and AXI4-Lite budgets, ``aresetn``'s among them, are fixed by
the specification, and the others are the block's own. ``rst_n`` feeds
tile 0, the reset line, the key register and the AXI4-Lite slave, so it
keeps little of the cycle outside (see "Resets"). In the shift mode every port has
3,000 ps of the 10 ns cycle on each side, and ``scan_en`` is left free, so
that the clock gates pass the shift clock and every register is timed.

Inputs are timed with a ``BUFx4_ASAP7_75t_R`` driver and outputs with a 5 fF
load. Uncertainty is 27 ps for setup and 10 ps for hold, and 47 ps and 30 ps
between the two clocks. Cells and nets carry a 5% derate, early and late, and
the banks carry 10%. Timing is signed off at SS (0.63 V, 100 C) for setup and
hold and at FF (0.77 V, 0 C) for hold.

Views
-----

You build the hand-off views of both levels with ``make views``. It depends
on the final databases through ``make tile-final`` and ``make top-final``, so
on a clean checkout it runs both flows first. On finished databases it takes
about 2 minutes with ``make -j2 views``, which runs at most two OpenROAD
sessions of four threads at a time. Do not run it with more jobs. The views
are written to ``build/views/emt_tile/`` and ``build/views/emt_top/`` and are
not part of the repository.

.. list-table::
   :header-rows: 1

   * - View
     - Files of each level
     - Written from
   * - GDS
     - ``LEVEL.gds``
     - the final GDS. The top's contains the tile's layout and an empty cell
       for each bank, because the platform has no layout of the SRAM macro.
   * - LEF abstract
     - ``LEVEL.lef``
     - the final database, with every used layer blocked over the outline
   * - Liberty
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - the final database and its parasitics, one OpenROAD session a corner,
       with the clock ports' drivers left out of the constraints. The top's
       views read the tile's views of the same corner.
   * - Netlist
     - ``LEVEL.v``
     - the final netlist, without the physical-only cells
   * - SPEF
     - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - an extraction of the final database with the platform's OpenRCX rules
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the committed constraints of each mode, read on the final database and
       its parasitics and written out by OpenSTA

The platform's OpenRCX rules (``$FLOW_HOME/platforms/asap7/rcx_patterns.rules``)
hold one process corner only, so each level's three SPEF files come from the
same extraction and are identical. They carry no SS or FF interconnect
variation. The written SDC files stand alone: each port budget is written
against the clock pin of the register nearest the mean clock arrival
(``-reference_pin``), as the committed constraints resolve it on the routed
block.

``make views`` ends by writing ``build/views/MANIFEST.txt``. It lists each of
the 22 files with its level, its kind of view, its corner or mode, its size in
bytes and its SHA-256 checksum. The manifest is written only if every file is
present, not empty and of the expected kind for its level (a GDS header, the
LEF macro, the Liberty cell, the Verilog module, the SPEF design and a clock
in the SDC). Otherwise the step names each bad file, prints a FAIL line and
stops with a non-zero status.

``make grid-report`` writes the power grid of both final databases as tables
into ``build/grid/``.

Estimates and omissions
-----------------------

These parts of the delivery rest on estimates or leave something out, and you
should allow for them:

.. list-table::
   :header-rows: 1

   * - Item
     - Rests on or leaves out
   * - Bank timing at every corner
     - the bank's typical-only Liberty view, with a 10% derate (clock to
       output 218 ps typical, 196 ps early, 240 ps late). Every Liberty view
       of ``emt_top`` carries this, whatever corner it is written for, so the
       bank paths in ``emt_top_ss.lib`` and ``emt_top_ff.lib`` are estimates.
   * - The 10 to 200 ps window between bank and tile clocks
     - the same view, see :doc:`floorplan`
   * - Interconnect at SS and FF
     - the single corner of the extraction rules, in every SPEF file and in
       every Liberty view
   * - ``scan_en`` in the Liberty views
     - the views are written with ``scan_en`` free, as the flow times the
       block, so they hold the arcs of both modes. The top's views give
       ``scan_en`` a hold arc only, because its setup belongs to the shift
       mode.
   * - Power
     - no Liberty view carries power. The 400 mW of the whole block and 8 mW
       a bank are plan figures. Sign-off measured 18.3 mW for one tile at TT
       with the sign-off workload (tile run 006), and 406.6 mW for the block
       with the same workload and each bank set to 8 mW (top run 008).
   * - Bank layout
     - the GDS holds no bank layout, only the empty cell named
       ``fakeram7_256x256``
