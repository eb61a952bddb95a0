Release 2.2
===========

Release 2.2 is release 2.1 with ``aresetn`` taken out of the AXI4-Lite
slave's ready gates (``07cf0ce``) and given the interface's 910 ps. The tile
is unchanged, so the top is built on tile run 007's views and GDS.

The change
----------

Release 2.1's slave ANDed the ``aresetn`` port into ``axi_awready``,
``axi_wready`` and ``axi_arready``. That is a path through logic alone from an
AXI4 input to AXI4 outputs (AXI4, A3.1.1), and it had to fit the input delay
of ``aresetn`` and the readies' 910 ps output budget into one ``aclk`` cycle.
So ``aresetn`` kept 600 ps outside, and sign-off's ``sdc`` check failed on it
against 910 ps in top run 014::

   fail input_delay/func: aresetn: [0, 0.6] ns against the mean clock arrival at SS (min at most 0, max at least 0.91) [open: ...]

An AXI4 master keeps its valids low during reset (A3.1.2), so no transfer is
accepted at an edge that samples ``aresetn`` low without the gate. ``rst_n``
is no AXI4 signal and keeps its gate, its 180 ps and its multicycle.

``make axi-paths`` synthesizes the slave alone and walks its gates from every
AXI4-Lite input to the outputs:

.. list-table::
   :header-rows: 1

   * - Slave
     - ``make axi-paths``
   * - release 2.1 (``7cb1adb``)
     - FAIL, ``aresetn`` to ``axi_arready``, ``axi_awready`` and ``axi_wready``
   * - release 2.2 (``07cf0ce``)
     - PASS, no path from 10 inputs to 8 outputs

The bench's monitor now requires no ready at an edge that samples ``rst_n``
low and no transfer taken at an edge that samples ``aresetn`` low, and it
fails when the bench's own master drives a valid there (``f16e816``). With
the old stimulus of ``transfer_meets_axi_reset``, valids held high at the
first edge of the reset, run ``axi_reset`` fails at cycle 1517::

   BENCH FAIL at cycle 1517: the bench drives a valid high at an aclk edge that samples aresetn low (awvalid 1 wvalid 1 arvalid 0)
   BENCH FAIL at cycle 1517: a transfer is taken at an aclk edge that samples aresetn low (aw 1/1 w 1/1 ar 0/0)

With the new bench and RTL, ``signoff run --only lock,design,bench,coverage,mutants``
passes 12 of 12 runs, 100% of lines and branches, and catches the top's
mutants 30 of 30 and 20 of 20. ``make reset-sim`` passes (989 and 541 cycles,
no unknown output).

Top run 015
-----------

``make top-final`` at 12 threads from synthesis, on tile run 007's views,
took 2 h 39 min: synthesis 42 s (11,121 own cells), floorplan 54 s,
placement 232 s, tree 220 s, global route 1,071 s, detailed route 6,085 s,
routed ECO 547 s, final 910 s.

.. list-table::
   :header-rows: 1

   * - Stage
     - Top run 014
     - Top run 015
   * - Placement, setup at SS (ideal clocks)
     - -18.5 ps
     - -18.3 ps
   * - Global route, setup at SS, hold at FF
     - +5.2 ps
     - +28.5 ps, +6.3 ps, no overflow
   * - Detailed route
     - 0 violations, 1,381,547 um
     - 0 violations after 7 iterations, 1,380,926 um
   * - Routed ECO, setup at SS, hold at FF
     - +19.0 ps, +14.5 ps, 160 cells
     - +33.0 ps, +10.8 ps, 129 cells, 584 nets routed again to 0 violations
   * - Final report, setup at SS, hold at FF
     - +19.0 ps, +14.7 ps
     - +28.5 ps, +11.1 ps

Sign-off
--------

The first sign-off of run 015 (``signoff run signoff/emt_top.toml -j 8
--record``) passed every check but ``levels``, DRC included (3,999 s), with
setup +30.2 ps and hold +12.3 ps over 58,554 endpoints. The tile's sign-off
report, whose inputs hold the whole RTL and bench that test the tile where it
stands, predates the slave's change::

   fail emt_tile: build/signoff/tile/report.json says PASS, but changed since: rtl/emt_axi.sv
   SIGNOFF FAIL emt_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The tile was signed off again on the same layout and the new RTL and bench,
then the top, both under the release bars and with ``signoff/pending`` empty.
Tile run 007, ``signoff run signoff/emt_tile.toml -j 8 --release``::

   SIGNOFF PASS emt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top run 015, ``signoff run signoff/emt_top.toml -j 8 --release`` (DRC
3,542 s, ``sdc`` 21 of 21, ``record`` 20 of 20 against the first run's
figures)::

   SIGNOFF PASS emt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own checks on run 015:

.. list-table::
   :header-rows: 1

   * - Check
     - Top run 014
     - Top run 015
   * - Flat timing, setup at SS, hold at FF
     - +3.5 ps, +9.5 ps
     - +3.4 ps, +9.5 ps (hold inside a tile copy +9.5 ps)
   * - R15 window between bank and read-register clocks
     - 25.2 to 116.2 ps
     - 21.3 to 118.1 ps
   * - Scan shift
     - 9 chains
     - 9 chains, 4,759 to 4,768 and 310 flops
   * - Layout check
     - 13 of 13
     - 13 of 13, SLVT 0 of 16,406 own cells
   * - Tile clock pins at SS
     - 56.7 ps
     - 57.7 ps
   * - Views, grid report
     - 22 files, pass
     - 22 files, pass
   * - IR map at 1.25 times peak, measured load
     - 2.29% VDD, 2.30% VSS
     - 2.29% VDD, 2.30% VSS

CI (``.ci/run`` on a clean clone of ``b1deda2``, empty HOME) passed 15 of
15 checks, ``make axi-paths`` among them.
