Sign-off run 002: make signoff after the routed ECO's fix
==========================================================

``make signoff`` (``scripts/signoff_all.sh``) ran from commit ``6e736b4`` on
the build of sign-off run 001, which a clean checkout with ``build/`` empty
had made from ``59090e1``. The only flow input changed since then is
``flow/top/routed_eco.tcl``: its clock repeater step now leaves a macro's
clock pin alone. Make therefore rebuilt the top from its routed ECO on (top
run 008) and found the tile and every top stage before the ECO up to date;
both sign-offs and every own check ran again in full. The RTL is frozen at
``6c7b75c``.

Phases and times::

   signoff: tile-build passed 21:52:05
   signoff: top-build started 21:52:05
   signoff: tile-signoff started 21:52:05
   signoff: top-build passed 22:15:39
   signoff: tile-signoff passed 23:05:07
   signoff: reset-sim passed 23:05:55
   signoff: tile-scan passed 23:07:10
   signoff: tile-layout passed 23:08:11
   signoff: top-signoff started 23:08:11
   signoff: top-scan passed 23:13:56
   signoff: top-layout FAILED 23:15:57
   signoff: flat-timing passed 00:09:58
   signoff: ir-map passed 00:18:33
   signoff: views passed 00:22:54
   signoff: grid-report passed 00:23:13
   signoff: top-signoff passed 00:40:05
   signoff: 12 passed, 1 failed

The cause
---------

Run 001's flat timing missed hold at FF by 3.9 ps at two endpoints,
``u_engine.req_data[39]`` and ``[73]`` into tile 0. The routed ECO's repeater
step took every register clock pin over 60 ps at SS, and the tile's view
gives each tile a clock pin, so tile 0's ``clk`` pin (71.4 ps) got a
``BUFx12f`` that clocked the whole tile later. The ECO's session timed the
tile by its view and saw the paths into tile 0 pass; flat timing, with the
tile's own tree, did not. A tile's ``clk`` pin leads into the tile's own
tree, whose view takes the pin's slew into its arcs, so the step now skips
any pin of a block master (commit ``6e736b4``), which also corrects the
step's comment on the flow's hold margin.

Top run 008
-----------

The routed ECO on the same routed database as run 007, on the flow's
constraints (the key inputs carry 20 ps of extra hold there)::

   Routed ECO:   setup WNS SS     37.3 ps, FF    293.0 ps, 0 endpoints failing
   Routed ECO:   hold  WNS SS     36.5 ps, FF    -24.8 ps, 108 endpoints failing
   Routed ECO:   1 register clock pins over 60 ps
   Routed ECO: clock_repeater_0 on u_engine.req_valid$_SDFF_PN0_, its clock pin at 71.8 ps
   [INFO RSZ-0046] Found 154 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 104 hold buffers.
   Routed ECO: detailed route of 214 changed and 193 released nets took 586 s, 0 violations, 0 nets open
   Routed ECO:   setup WNS SS     18.4 ps, FF    280.3 ps, 0 endpoints failing
   Routed ECO:   hold  WNS SS     41.3 ps, FF    -15.9 ps, 36 endpoints failing

Less the key inputs' 20 ps, the worst key input (``lk_key[883]``) reads
+4.1 ps at FF. The ECO took 13.6 minutes, the final stage 8.2.

The final stage's report, on the sign-off constraints and the flow's
extraction: setup +24.7 ps at SS (``key_data[11]`` into ``lk_key[843]``),
hold +0.7 ps at FF. The hold path is the scan input of the repeated register,
``u_engine.req_data[111]`` into ``u_engine.req_valid/SI``: the repeater's
new clock net had no parasitics in the ECO's repair (EST-0027, wire load
models), so the repair saw that register's clock earlier than it is once
routed, and the path kept less than the ECO's 10 ps margin. Run 007's setup
at SS (+14.8 ps at ``u_engine.g_level[2].u_gate.u_icg/ENA``, launched from
tile 0) is gone with tile 0's repeater.

Tile 0's ``clk`` pin keeps its slew. ``scripts/tile_clock_pins.tcl`` on the
final database at SS::

   u_tile_0/clk slew 72.0 ps, arrival 539.6 ps
   u_tile_1/clk slew 55.0 ps, arrival 529.7 ps
   u_tile_2/clk slew 55.0 ps, arrival 515.0 ps
   ...
   u_tile_7/clk slew 57.8 ps, arrival 523.2 ps

Sign-off holds register clock pins to 60 ps and does not judge a block's
clock pin; the tile's sign-off assumed the tile's own input transition at
``clk``. Flat timing times tile 0's tree from this pin.

Tile sign-off
-------------

On three jobs beside the top's build, in 73 minutes (run 001: 90)::

   SIGNOFF PASS emt_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

It wrote the same 17 figures as run 001 (``runs/signoff.csv`` did not
change). The reset simulation, the tile's scan shift (8 chains of 544 and
545) and the tile's layout check (5 of 5) passed again.

Top sign-off
------------

On eight jobs beside the top's own checks, in 92 minutes (DRC last, 5,499 s)::

   SIGNOFF PASS emt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It wrote the top's figures to ``runs/signoff.csv``: setup +18.2 ps and hold
+0.7 ps over every corner and mode (run 007: +14.8 ps and +4.6 ps), power
406.6 mW, wire length 1.2047 m, the die and cell counts as before. The hold
figure is the scan input path of ``u_engine.req_valid`` named above, the
thinnest margin of the design.

The top's own checks in the same run:

* scan shift: PASS, 9 chains, lengths 4,759 to 4,768 through the eight tiles
  and one of 310, 0 bits differing;
* layout check: FAIL on the aspect ratio alone (4.07:1, a listed miss), 7 of
  8 passing: channels 9.912 to 9.960 um, SLVT 0%, no signal net above M7,
  ``clk`` port registers 650.4 to 685.5 ps (mean 675.2 ps) at SS;
* flat timing: PASS in both modes, setup +8.9 ps at SS (run 001: +6.4 ps),
  hold +0.7 ps at FF (run 001: -3.9 ps) on the same ``u_engine.req_valid``
  scan input path, hold inside a tile copy +6.4 ps at FF (run 001: +6.8 ps),
  the R15 window 24.0 to 118.9 ps with all 32 banks inside (at SS 45.4 to
  118.9 ps, at FF 24.0 to 82.5 ps);
* IR map at 1.25 times peak: PASS, VDD 12.30 + 3.04 mV = 2.191%, VSS
  13.10 + 2.84 mV = 2.277% against 3%, as in run 001;
* views and grid report: PASS.

Of the 13 steps, 12 passed; the one that failed is the top's layout check on
the aspect ratio, which stands in ``signoff/pending`` with its derivation.
The flat-timing row came off ``signoff/pending``.

Weaknesses left
---------------

* Hold at FF has +0.7 ps on ``u_engine.req_data[111]`` into
  ``u_engine.req_valid/SI`` in sign-off and in flat timing. The ECO's hold
  repair does not see the routed wires of the repeater's new clock net.
* Tile 0's ``clk`` pin reads 72.0 ps at SS, over the 60 ps that sign-off
  holds register clock pins to; no check judges a block's clock pin, and the
  tile's sign-off timed its tree from a ``BUFx8`` driving ``clk``. Flat timing
  times tile 0's tree from the pin as routed.
