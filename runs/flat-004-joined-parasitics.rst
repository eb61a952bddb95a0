Flat run 004: top run 013 with tile run 007, one flat SPEF
==========================================================

Flat timing of top run 013 with tile run 007 failed on hold at FF: -7.7 ps
over 9 paths from tile 0's response word into the engine's word store
(``mrsp_out_word[74]`` into ``u_engine.g_level[7].word_q[74]``). Sign-off of
the same top, which times the tile by its FF Liberty view, gave that endpoint
+15.9 ps.

Cause
-----

The two analyses agreed on both clocks and on the tile's arc, and differed on
the net between the tile's output buffer and the engine's flops. Sign-off
gave it 35.8 fF at the tile pin; the flat session gave the driver
(``u_tile_0/output2437/Y``, BUFx2) 20.95 fF, and 6.95 fF, the load pins
alone, before the tile's SPEF was read. The tile's part of that wire is
18.6 fF and the top's 10.2 fF, so the flat session had kept only the tile's
part. Read as the top's SPEF and then the tile's SPEF under each copy,
OpenSTA keeps one network for a net that crosses a tile's edge, and the
driver inside the tile sees only the tile's side. Every net from a tile into
the top, and from the top into a tile, was timed with one side's wire
missing: too fast for hold, too fast for setup.

Fix
---

``scripts/flat_spef.py`` writes one flat SPEF. A top net that reaches a tile
pin takes the tile's port net into its own network, with the pin and the
tile's port as one inner node; the other tile nets go in under their copy.
On run 013 it joined 23,506 tile port nets into top nets, wrote 257,329 nets
(906 MB) in 43 s, and the driver above then carries 35.76 fF, as in
sign-off. It stops on a file that is not SPEF, on a top SPEF that names no
tile copy, and on a top net that meets a tile pin with no port net.

Result
------

``scripts/flat_timing.sh`` on the final netlists and SPEF of top run 013 and
tile run 007, with the joined SPEF (``0c87338``):

.. code-block:: text

   session       setup    setup TNS  count      hold     hold TNS  count   inside unclocked  R15 min  R15 max  outside SPEF warn   time
   func_ss         3.5          0.0      0      17.6          0.0      0     34.4         0     55.4    117.0        0         0   489s
   func_ff       167.2          0.0      0       9.5          0.0      0      9.5         0     20.9     73.6        0         0   512s
   shift_ss     1641.9          0.0      0      17.6          0.0      0     34.4         0        -        -        0         0   501s
   shift_ff     3780.0          0.0      0       9.5          0.0      0      9.5         0        -        -        0         0   543s
   flat timing: PASS setup WNS 3.5 ps (func_ss), hold WNS 9.5 ps (func_ff), hold inside tiles 9.5 ps (func_ff), R15 window 20.9 to 117.0 ps

The worst hold across a tile's edge at FF is now +10.2 ps
(``mrsp_out_loc[5]`` into ``u_engine.error_location[5]``), and the path
above reads +12.3 ps. Setup at SS is unchanged (+3.5 ps, inside the tiles);
the worst setup across an edge is +48.1 ps. The SPEF reader's six warnings
are gone. Every driver with loads has parasitics; 383 drivers without a load
have none, 378 of them tile 7's outputs that the top leaves open.

Earlier flat runs (001 to 003, and those in the release 2.1 record) read the
parasitics one level at a time, so their figures across a tile's edge carry
the same error. Flat run 003's finding that the tile's view was optimistic on
``mrsp_out_word[129]`` came from it.
