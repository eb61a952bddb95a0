# Top clock setup

# Estimate clock wires on M5, where the trunks run
set_wire_rc -clock -layer M5

# Take the tiles and the banks off the clock nets
# The tree builder would put the tiles on a macro tree across the 1 mm row
# and pad every register branch to match it, which spread the tile clock
# pins over 155 ps and the top's registers from 800 to 1,620 ps at SS. So
# it builds the register trees alone, and the post-tree hook gives the tiles
# a trunk of their own and the banks a buffer beside each tile.
set block [ord::get_db_block]
set detached 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {emt_tile fakeram7_256x256}} continue
  [$inst findITerm clk] disconnect
  incr detached
}
puts "Clock setup: $detached tile and bank clock pins detached"

# Take the registers along the tile row and in the east strip off the tree
# Left on it, they stretched the register tree over the 1 mm row, whose wire
# delay hardly shrinks at FF, and the egress register then missed hold by
# 240 ps at FF against tile 7. The post-tree hook clocks them from the tiles'
# trunk instead.
set west_end [[[$block findInst u_tile_0] getBBox] xMax]
set moved 0
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [[$inst getBBox] xMin] < $west_end} continue
  $clock_pin disconnect
  incr moved
}
puts "Clock setup: $moved registers along the row and in the east strip detached"

# Size every clock gate up
# The gates come from the RTL as ICGx1, which the flow may not resize, and
# an engine gate then drove its twenty leaf buffers at 0.46 ns of slew.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  $inst swapMaster $gate_master
  incr gates
}
puts "Clock setup: $gates clock gates sized to ICGx4"
