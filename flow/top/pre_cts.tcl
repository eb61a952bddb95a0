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

# Size every clock gate up and give it leaf buffers
# The gates come from the RTL as ICGx1, which the flow may not resize, and
# an engine gate then drove its twenty leaf buffers at 0.46 ns of slew. The
# tree builder's own leaves behind the gates spanned up to 60 um and still
# saw 0.45 ns at their inputs, since a gate's registers spread over the west
# column's height. So each gate, sized to ICGx4, drives leaf buffers of 24
# registers at most, cut from south to north, each placed at the centre of
# its registers, as in the tile.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set leaf_size 24
set gates 0
set leaves_made 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  $gate swapMaster $gate_master
  incr gates
  set gated_net [[$gate findITerm GCLK] getNet]
  set registers {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend registers [list $x $y $iterm]
    }
  }
  set registers [lsort -integer -index 1 $registers]
  set count [llength $registers]
  set leaves [expr {($count + $leaf_size - 1) / $leaf_size}]
  for {set leaf 0} {$leaf < $leaves} {incr leaf} {
    set first [expr {$leaf * $count / $leaves}]
    set last [expr {($leaf + 1) * $count / $leaves - 1}]
    set name "[regsub -all {[][/.\\]+} [$gated_net getName] _]_leaf_$leaf"
    set leaf_net [odb::dbNet_create $block ${name}_clock]
    $leaf_net setSigType CLOCK
    set buffer [odb::dbInst_create $block $leaf_master $name]
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $leaf_net
    set sum_x 0
    set sum_y 0
    foreach register [lrange $registers $first $last] {
      lassign $register x y iterm
      $iterm disconnect
      $iterm connect $leaf_net
      incr sum_x $x
      incr sum_y $y
    }
    set members [expr {$last - $first + 1}]
    $buffer setLocation [expr {$sum_x / $members}] [expr {$sum_y / $members}]
    $buffer setPlacementStatus PLACED
    incr leaves_made
  }
}
puts "Clock setup: $gates clock gates sized to ICGx4, $leaves_made leaf buffers behind them"
