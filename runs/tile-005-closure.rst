Tile run 005: closure on the refrozen RTL
=========================================

Run 005 took the tile from the RTL frozen at ``6c7b75c`` to GDS and views on
8 threads in about 70 minutes (synthesis 1.6, floorplan 1.3, placement 5.8,
clock tree 5.3, global route 9.4, detailed route 35.2, final 7.6 minutes),
then ran ``signoff run signoff/emt_tile.toml`` in full on 4 threads
(34 minutes). It carries the fixes that run 004's sign-off called for:

* The 30 chain outputs that missed their budget by up to 34.1 ps each had an
  INVx1 between the output register's QN and the port buffer, driving
  11.7 fF to the east edge in 113 ps. The post-tree hook now sizes the
  inverters in front of the ``lk_out``, ``mreq_out`` and ``mrsp_out`` port
  buffers to INVx3 (645 of them), and repair keeps a 20 ps setup margin for
  the gap between the placed estimate and the extracted wires.
* ``scan_en`` reached 44 to 59 SE pins at 0.34 to 0.37 ns. Repair now buffers
  long nets to 25% below the slew limit (``SLEW_MARGIN``).
* ``scan_in[2]`` met its first flop without a buffer, because the other scan
  inputs had only been buffered by hold repair. The stitch puts a buffer at
  the head of every chain.
* Hold inside the tile read -2.4 ps in flat timing against +4.4 ps alone. The
  hold margin went from 8 to 15 ps before routing and from 5 to 10 ps on the
  routed wires.
* The occupancy count is a tree of pairs in the RTL (it was seven adders in
  a row behind the uncorrectable flags, -18.9 ps), and the response chain
  lost its hit and free fields (30 pins on each of the west and east edges).

The first try stopped in the clock tree stage on EST-0104: the inverter swaps
left the parasitics stale, and the hook had also sized the 526 inverters in
front of the bank ports. The hook now sizes the chain outputs only and
estimates the parasitics again before repair.

Stage reports, one corner a session (``func``):

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS at SS (ps)
     - TNS at SS (ps)
     - Hold WNS at FF (ps)
     - Overflow
     - DRC
   * - 3_place
     - -4.8
     - -4.8
     - -2.9 (no tree)
     - not routed
     - not routed
   * - 4_cts
     - +16.5
     - 0
     - +14.9
     - not routed
     - not routed
   * - 5_1_grt
     - +15.1
     - 0
     - +15.0
     - 0 (50.3% of resources)
     - not routed
   * - 5_route
     - -21.6
     - -509.7
     - +8.8
     - 0
     - 0
   * - 6_final
     - -3.2
     - -4.9
     - +8.8
     - 0
     - 0

The routed repair swapped 209 cells to a lower threshold voltage and undid 3
that cost hold::

   Routed repair: repair pass changed 209 cells, 209 swaps stand
   Routed repair: hold pass 1 undid 3 swaps

Sign-off on its own extraction then found nothing failing in slack or
electrical. Its verdict was FAIL only because the four tile rows of
``signoff/pending`` had nothing left under them, and because the figures
differed from those recorded for run 004::

   FAIL  slack        30 of 32 items passed, 447 s
           fail pending/output_setup/func/SS: nothing fails under the pending row ...: remove the row
   FAIL  record       17 of 19 items passed, 0 s
           fail setup_slack_ns: 0.004062, recorded as -0.034114 (within 0.0182)
   figures: ... synth_cells=22458 ... cell_area_um2=4092.9 ... power_mw=18.282 period_ns=0.909
            setup_slack_ns=0.004062 hold_slack_ns=0.008804 timed_endpoints=19970

The rows were removed and the run repeated with ``--record``, which ended::

   SIGNOFF PASS emt_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The figures went into ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 004
     - Run 005
   * - Cells at synthesis
     - 22,815
     - 22,458
   * - Setup slack at SS, sign-off
     - -34.1 ps
     - +4.1 ps
   * - Hold slack, sign-off
     - +4.4 ps
     - +8.8 ps
   * - Utilization, layout check
     - 61.4%
     - 61.3% (4,093 of 6,677 um2)
   * - SLVT share
     - 3.2%
     - 3.5%
   * - Register clock arrival at SS, mean and spread
     - 171 ps
     - 171.4 ps, 151.7 to 198.7 ps
   * - Static IR drop, sign-off
     - 0.25% (1.76 mV)
     - 0.28% (1.97 mV)
   * - Gate-level runs, mutants
     - 22 of 22, 26 of 30
     - 24 of 24, both mutant items pass

Two mutants survive, and neither can be seen at the tile's ports: the read
registers' clock gate enable stuck at 1 (the registers then load on idle
cycles too, but the next stage loads only after a read), and bit 3 of the
BIST fail bits reset to 1 (every BIST clears the bits with its start before
it reads them). Both leave the function unchanged.
