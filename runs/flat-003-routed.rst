Flat run 003: top run 003 with tile run 005
===========================================

``make flat-timing`` linked the routed top of run 003 with the routed tile of
run 005 in all eight copies, each level with its own extracted parasitics,
and timed them in four OpenSTA sessions of 5 to 9 minutes. The script ends in
FAIL on the setup at SS, the hold at FF and the window at FF. Every register had
a clock, and every driver with loads had parasitics.

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS (ps)
     - Setup misses
     - Hold WNS (ps)
     - Hold misses
     - Hold inside a tile (ps)
     - R15 window (ps)
   * - func, SS
     - -36.9
     - 48
     - +20.8
     - 0
     - +20.8
     - 21.8 to 116.3, all 32 banks inside
   * - func, FF
     - +266.4
     - 0
     - -47.4
     - 230
     - +6.8
     - -4.3 to 80.9, 9 of 32 banks outside
   * - shift, SS
     - +2,892.4
     - 0
     - +20.8
     - 0
     - +20.8
     - not judged
   * - shift, FF
     - +4,782.9
     - 0
     - -47.4
     - 215
     - +6.8
     - not judged

Against flat run 002, hold inside a tile went from -2.4 to +6.8 ps at FF
with the tile's larger hold margin, and the window at SS now holds for every
bank. The hold misses at FF are the ``aclk`` to ``clk`` crossing that the
top's sign-off also reports (-47.4 ps, ``u_axi.command`` into
``u_engine.pointer_q``): after routing the ``aclk`` registers are clocked
47 ps before the ``clk`` registers.

The worst setup path at SS crosses from tile 0's response word into the
engine's store (-36.9 ps, ``mrsp_out_word[129]`` into
``u_engine.g_level[8].word_q[123]``). The top's sign-off, which times the
tile by its Liberty view, meets it, so the tile's view is that much
optimistic on this output.

At FF the window fails on the south banks (2 and 3) of seven tiles: their
feed is placed beside the tile's clock pin in the north bus channel like the
north banks' feed, and its wire crosses the tile to the south row, so the
south banks are clocked 40 to 50 ps after the north banks and up to 4.3 ps
after the earliest of their tile's read registers::

   u_tile_1  u_bank_1_3.u_ram         588.4       256      -4.3       8.7  outside
   u_tile_7  u_bank_7_3.u_ram         582.7       256      -0.4      12.6  outside

The next pass takes the south feed from the trunk at the south bus channel,
or moves it one level up the tree.
