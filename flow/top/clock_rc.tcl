# Clock wires as routed, for the estimates that balance and repair the trees

# The top's clock nets run on M4 and M5 with double spacing on the trunks.
# Estimated at M5's layer values (0.0193 kohm and 0.172 fF a micron), the
# wires of run 005 came out slower than its extracted wires: the tile clock
# pins by 72 ps at SS, and the feed from tile 7's north bank feed to the east
# strip by 29 ps where its slew read 166 ps against 83 ps. Its trunk nets
# extract to 0.08 to 0.12 fF a micron less the pins (tile_clock_trunk_1:
# 16.7 fF over 130 um, 2.3 fF of it the next repeater's input) at M5's
# resistance. With 0.115 fF a micron, the estimate on run 005's clock-tree
# database put the east strip 29 ps before tile 7 at SS, where the routed
# layout has it 40 ps before; at M5's values it read 6 ps.
set_wire_rc -clock -resistance 0.0193 -capacitance 0.115
