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
# column and the bank gaps below tile 0. Cut by height alone, a leaf of 24
# registers still spanned 118 um, and the tree builder's branch below it
# reached 84.5 ps of slew at TT against 60. So each gate, sized to ICGx4,
# drives leaf buffers of 24 registers at most within 50 um of half
# perimeter, cut in halves across the longer side of their spread, each
# placed at the centre of its registers.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set leaf_size 24
set leaf_span [expr {50 * [$block getDbUnitsPerMicron]}]

# Split registers in halves until each part fits a leaf
proc leaf_groups {registers size span} {
  set xs [lmap register $registers {lindex $register 0}]
  set ys [lmap register $registers {lindex $register 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $registers] <= $size && $width + $height <= $span} {
    return [list $registers]
  }
  set axis [expr {$width > $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $registers]
  set half [expr {[llength $sorted] / 2}]
  return [concat [leaf_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [leaf_groups [lrange $sorted $half end] $size $span]]
}

# Hang groups of a net's sinks on buffers, and return the buffers' inputs
proc hang_buffers {block master net sinks size span base} {
  set inputs {}
  set index 0
  foreach group [leaf_groups $sinks $size $span] {
    set name ${base}_$index
    set output [odb::dbNet_create $block ${name}_clock]
    $output setSigType CLOCK
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink x y iterm
      $iterm disconnect
      $iterm connect $output
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend inputs [list $x $y [$buffer findITerm A]]
    incr index
  }
  return $inputs
}

# Add a branch level where a gate has many leaves
# With 18 leaves spread over 150 um on one gate, the tree builder drove them
# over two levels of long wires, and the far leaves' inputs saw 0.33 ns of
# slew at FF. Branch buffers of six leaves each, placed among their leaves,
# leave it a few sinks to reach.
set branch_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set gates 0
set leaves_made 0
set branches_made 0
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
  set base [regsub -all {[][/.\\]+} [$gated_net getName] _]
  set leaves [hang_buffers $block $leaf_master $gated_net $registers $leaf_size $leaf_span ${base}_leaf]
  incr leaves_made [llength $leaves]
  if {[llength $leaves] > 6} {
    set branches [hang_buffers $block $branch_master $gated_net $leaves 6 [expr {2 * $leaf_span}] ${base}_branch]
    incr branches_made [llength $branches]
  }
}
puts "Clock setup: $gates clock gates sized to ICGx4, $leaves_made leaf buffers and $branches_made branch buffers behind them"
