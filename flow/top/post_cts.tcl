# Top clock trunk, balance and repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set bank_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

# Add a clock buffer at a place in um, driven from a net, and return its output net
# The net's name differs from the buffer's, since a Verilog netlist with a
# wire and a cell of one name cannot be read back.
proc clock_buffer {block master name input x y} {
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $output
}

# Find the tiles from west to east
set tiles {}
for {set stage 0} {$stage < 8} {incr stage} {
  lappend tiles [$block findInst u_tile_$stage]
}
set channel_y [expr {[[[lindex $tiles 0] getBBox] yMax] / double($dbu) + 2.0}]
set south_y [expr {[[[lindex $tiles 0] getBBox] yMin] / double($dbu) - 2.0}]
set leaf_x {}
foreach tile $tiles {
  lappend leaf_x [expr {[[$tile getBBox] xMin] / double($dbu) + 1.0}]
}

# Build a balanced tree over the eight tile clock pins
# Each level halves the span, with a repeater halfway along the two 260 um
# branches of the root. Every buffer stands in the north bus channel, so
# the branches are mirror images and the pins' arrivals match.
set level2_x {}
for {set pair 0} {$pair < 4} {incr pair} {
  lappend level2_x [expr {([lindex $leaf_x [expr {2 * $pair}]] + [lindex $leaf_x [expr {2 * $pair + 1}]]) / 2}]
}
set level1_x [list [expr {([lindex $level2_x 0] + [lindex $level2_x 1]) / 2}] \
  [expr {([lindex $level2_x 2] + [lindex $level2_x 3]) / 2}]]
set root_x [expr {([lindex $level1_x 0] + [lindex $level1_x 1]) / 2}]

# Run the trunk from the clock port to the root, a repeater every 130 um
set port_net [[$block findBTerm clk] getNet]
set trunk $port_net
set x [expr {[[[lindex $tiles 0] getBBox] xMin] / double($dbu) - 4.0}]
set count 0
while {$x < $root_x - 65.0} {
  set trunk [clock_buffer $block $trunk_master tile_clock_trunk_$count $trunk $x $channel_y]
  set x [expr {$x + 130.0}]
  incr count
}
set root [clock_buffer $block $trunk_master tile_clock_root $trunk $root_x $channel_y]
for {set half 0} {$half < 2} {incr half} {
  set middle [clock_buffer $block $trunk_master tile_clock_half_${half}_repeater $root \
    [expr {($root_x + [lindex $level1_x $half]) / 2}] $channel_y]
  set level1 [clock_buffer $block $trunk_master tile_clock_half_$half $middle [lindex $level1_x $half] $channel_y]
  for {set quarter [expr {2 * $half}]} {$quarter < 2 * $half + 2} {incr quarter} {
    set level2 [clock_buffer $block $trunk_master tile_clock_pair_$quarter $level1 [lindex $level2_x $quarter] $channel_y]
    for {set stage [expr {2 * $quarter}]} {$stage < 2 * $quarter + 2} {incr stage} {
      # Tile 0's clock pin faces the west column, whose cells crowd towards
      # the tile's west pins: its leaf wire ran 38 um down from the bus
      # channel among them and read 72.0 ps of slew at SS in release 1.0, where
      # the other tiles' pins, reached down an empty tile channel, read 53.8
      # to 57.8 ps. Its leaf buffer stands beside the pin instead.
      # Delay each tile's pin behind its banks' feeds by one small buffer
      # The 30 um bus channels lengthen every bank feed by about 15 um, which
      # brings the banks' clocks about 8 ps later, and at FF release 1.0's
      # south banks were clocked only 24.0 ps before their tile's earliest
      # read register, against the 10 ps that the banks' address hold needs.
      set tile_feed [clock_buffer $block $delay_master tile_clock_delay_$stage $level2 \
        [lindex $leaf_x $stage] $channel_y]
      if {$stage == 0} {
        lassign [[[lindex $tiles 0] findITerm clk] getAvgXY] found pin_x pin_y
        set leaf [clock_buffer $block $trunk_master tile_clock_$stage $tile_feed \
          [expr {$pin_x / double($dbu) - 3.0}] [expr {$pin_y / double($dbu)}]]
      } else {
        set leaf [clock_buffer $block $trunk_master tile_clock_$stage $tile_feed [lindex $leaf_x $stage] $channel_y]
      }
      [[lindex $tiles $stage] findITerm clk] connect $leaf
      foreach row {north south} {
        dict set bank_feeds $stage $row [clock_buffer $block $trunk_master bank_clock_feed_${row}_$stage $level2 \
          [lindex $leaf_x $stage] $channel_y]
      }
      set box [[lindex $tiles $stage] getBBox]
      dict set bank_feeds $stage south [clock_buffer $block $trunk_master bank_clock_south_$stage \
        [dict get $bank_feeds $stage south] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] $south_y]
    }
  }
}
puts "Clock trunk: $count repeaters to the root at [format %.1f $root_x] um, 8 tile clock pins"

# Give each bank a buffer at its clock pin, fed beside its tile's clock pin
# A tile's read and index registers must be clocked 10 ps or more after its
# banks at FF (the banks' address hold) and 200 ps or less after them at SS
# (the read data's hold, since a bank's early clock-to-output is 196 ps). So
# the banks see the tile pin's clock plus one buffer and its wire, and the
# tile's own insertion delay keeps its registers after them. One BUFx4 for
# two banks took 233 ps to reach the far bank's pin. Hung on the tile's own
# clock pin net, which at tile 7 also carried the east strip's chain, the far
# banks came up to 20.9 ps after their tile's registers at FF, so each bank
# row of a tile gets a feed of its own from the same trunk buffer. One feed
# for all four banks read 0.34 ns of slew at the far buffers. The banks'
# clock pins sit at their far edges, so the south row's feed crossed the tile
# and ran 200 um to its banks at 0.29 ns of slew, and the south banks came 40
# to 50 ps after the north ones at FF. Their feed now has a repeater in the
# south bus channel, midway between the two banks.
set banks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
  if {![regexp {u_bank_([0-7])_([0-3])} [$inst getName] -> stage bank]} {
    utl::error FLW 931 "Clock trunk: no stage in bank name [$inst getName]"
  }
  set row [expr {$bank < 2 ? "north" : "south"}]
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set name "bank_clock_[regsub -all {[][/.\\]+} [$inst getName] _]"
  set bank_net [clock_buffer $block $bank_master $name [dict get $bank_feeds $stage $row] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  [$inst findITerm clk] connect $bank_net
  incr banks
}
puts "Clock trunk: $banks bank clock pins on buffers from their tiles' bank feeds"
global_connect

# Clock the registers along the row and in the east strip from the trunk
# Each group hangs on a buffer from the bank feed of the tile nearest it,
# which is clocked with the tile's clock pin, and the balance below puts
# delay buffers ahead of it until the group is clocked with its tile's
# registers, or the east strip with the clk registers. Without such a chain
# on the reset line, its last register launched 98 ps before the egress
# register captured, and hold repair put five delay cells on that path,
# which then missed setup by 238 ps in flat timing.
set groups {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] ne "NULL"} continue
  set x [[$inst getBBox] xMin]
  set nearest 0
  for {set stage 1} {$stage < 8} {incr stage} {
    if {abs($x - [[[lindex $tiles $stage] getBBox] xMin]) < abs($x - [[[lindex $tiles $nearest] getBBox] xMin])} {
      set nearest $stage
    }
  }
  if {$x > [[[lindex $tiles 7] getBBox] xMax]} {
    set nearest east
  }
  dict lappend groups $nearest $inst
}
dict for {group registers} $groups {
  set sum_y 0
  foreach inst $registers {
    incr sum_y [lindex [$inst getLocation] 1]
  }
  set y [expr {$sum_y / [llength $registers] / double($dbu)}]
  set source [dict get $bank_feeds [expr {$group eq "east" ? 7 : $group}] north]
  set x [expr {[lindex [[lindex $registers 0] getLocation] 0] / double($dbu)}]
  set net [clock_buffer $block $trunk_master row_clock_$group $source $x $y]
  foreach inst $registers {
    [$inst findITerm CLK] connect $net
  }
  dict set row_heads $group [list $source [list [[$block findInst row_clock_$group] findITerm A]]]
  puts "Clock trunk: [llength $registers] registers of group $group on tile clock pins"
}
global_connect

# Feed the register trees through the trunk and back
# A chain of small delay buffers shrinks to 55% of its SS delay at FF, while
# the trunk's wires keep 74%, so registers balanced at SS that way came 93 ps
# before the tiles' at FF. The clk registers are therefore fed from the last
# trunk repeater over a return path of the same repeaters and spacing, and
# aclk runs out and back along the south bus channel on the same pattern.
proc move_loads {net keep} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne $keep} {
      $iterm disconnect
      lappend loads $iterm
    }
  }
  return $loads
}
set west_x [expr {[[[lindex $tiles 0] getBBox] xMin] / double($dbu) - 4.0}]
set last_x [expr {$west_x + ($count - 1) * 130.0}]
set clk_loads [move_loads $port_net tile_clock_trunk_0]
set source $trunk
for {set step 1} {$step < $count} {incr step} {
  set source [clock_buffer $block $trunk_master register_clock_return_$step $source \
    [expr {$last_x - $step * 130.0}] $channel_y]
}
foreach iterm $clk_loads {
  $iterm connect $source
}
set register_return $source

# Give the key registers a tree of their own
# The tree builder hung them on leaves that reached them about 26 ps after
# the mean of the clk registers at FF and 20 ps after it at SS. Sign-off
# derates both the reference register's clock and theirs by 5%, so their
# hold at FF took some 100 ps of hold buffers, about three times that at SS,
# which the same inputs' setup could not give (release 1.0: setup +24.7 ps,
# hold 16 ps short of the flow's margin). Their own tree, from the return
# path, is balanced below to 25 ps before the mean, inside the port
# registers' 45.5 ps.
set key_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^lk_(key|tag|valid)} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    lappend key_registers [list [lindex [$inst getLocation] 1] $inst]
  }
}
set key_registers [lmap entry [lsort -integer -index 0 $key_registers] {lindex $entry 1}]
set sum_x 0
set sum_y 0
foreach inst $key_registers {
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set key_count [llength $key_registers]
set key_root [clock_buffer $block $trunk_master key_clock $register_return \
  [expr {$sum_x / $key_count / double($dbu)}] [expr {$sum_y / $key_count / double($dbu)}]]
set emptied {}
for {set first 0} {$first < $key_count} {incr first 24} {
  set leaf_registers [lrange $key_registers $first [expr {$first + 23}]]
  set sum_x 0
  set sum_y 0
  foreach inst $leaf_registers {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set leaf [clock_buffer $block $bank_master key_clock_leaf_[expr {$first / 24}] $key_root \
    [expr {$sum_x / [llength $leaf_registers] / double($dbu)}] [expr {$sum_y / [llength $leaf_registers] / double($dbu)}]]
  foreach inst $leaf_registers {
    set clock_pin [$inst findITerm CLK]
    dict set emptied [$clock_pin getNet] 1
    $clock_pin disconnect
    $clock_pin connect $leaf
  }
}

# Remove the tree builder's leaves that drive nothing now
set removed 0
dict for {net unused} $emptied {
  set driver ""
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr sinks
    }
  }
  if {$sinks == 0 && $driver ne ""} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "Clock trunk: $key_count key registers on [expr {($key_count + 23) / 24}] leaves of their own, $removed emptied leaves removed"
set aclk_net [[$block findBTerm aclk] getNet]
set aclk_loads [move_loads $aclk_net ""]
set source $aclk_net
for {set step 0} {$step < $count} {incr step} {
  set source [clock_buffer $block $trunk_master aclk_out_$step $source [expr {$west_x + $step * 130.0}] $south_y]
}
for {set step 1} {$step < $count} {incr step} {
  set source [clock_buffer $block $trunk_master aclk_return_$step $source \
    [expr {$last_x - $step * 130.0}] $south_y]
}
foreach iterm $aclk_loads {
  $iterm connect $source
}
global_connect

# Give the trunks double spacing
# Routed, the trunk nets in the crowded north channel came out slower than
# their estimate and the lone aclk trunk in the south channel faster, so the
# aclk registers were clocked 47 ps before the clk registers, where the
# estimate had them within 7.5 ps. Spaced wires couple less with their
# neighbours. Double width as well left some 90 markers of the rule that M3
# and M4 shapes be rectangles, where the wide wires met pins, which the
# detailed router did not clear in six passes.
create_ndr -name clock_trunk -spacing {M2:M7 *2}
set trunk_nets 0
foreach net [$block getNets] {
  set name [$net getName]
  if {$name in {clk aclk} || [regexp {^(tile_clock|bank_clock_feed|bank_clock_south|register_clock_return|aclk_out|aclk_return)_.*_clock$} $name]} {
    assign_ndr -ndr clock_trunk -net $name
    incr trunk_nets
  }
}
puts "Clock trunk: $trunk_nets trunk nets at double width and spacing"

# Measure the clock arrivals at SS and FF, each in a session of its own
# In the flow's session, with both corners loaded, the mean arrival at the
# aclk registers read as none once the trees were built.
proc clock_arrivals {} {
  write_db $::env(RESULTS_DIR)/4_0_trunk.odb
  set arrivals {}
  foreach corner {SS FF} {
    set ::env(EMT_TOP_MEASURE_CORNER) $corner
    exec $::env(OPENROAD_EXE) -exit -no_init -threads 1 $::env(FLOW_TOP)/clock_measure.tcl >@ stdout 2>@ stderr
    set file [open $::env(RESULTS_DIR)/4_0_arrivals_$corner.txt]
    dict set arrivals $corner [read $file]
    close $file
  }
  return $arrivals
}

# Put delay buffers one after another between a clock root net and its loads
# Each new buffer goes next to the root, so the call returns the input of the
# buffer that the root now drives, as the loads of the next call. A buffer
# that drives the tree itself is a large one, since a BUFx4f there took 50 ps
# at SS where 20 were planned.
proc delay_chain {block master large_master root_net loads count base} {
  set location [[[lindex $loads 0] getInst] getLocation]
  for {set index 0} {$index < $count} {incr index} {
    set name "${base}_$index"
    set driven [[lindex $loads 0] getInst]
    if {[llength $loads] > 1 || ![string match *_delay_* [$driven getName]]} {
      set chain [odb::dbInst_create $block $large_master $name]
    } else {
      set chain [odb::dbInst_create $block $master $name]
    }
    set output [odb::dbNet_create $block ${name}_clock]
    $output setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    [$chain findITerm A] connect $root_net
    [$chain findITerm Y] connect $output
    $chain setLocation {*}$location
    $chain setPlacementStatus PLACED
    set loads [list [$chain findITerm A]]
  }
  return $loads
}

# Clock the top's registers with the tiles' registers, and aclk with clk
# The tile's registers follow its clock pin by the mean of its clock tree
# paths, which its Liberty view gives. A delay buffer shrinks more from SS to
# FF than the trunk's wires, so one count of buffers cannot close the gap at
# both corners. Balanced at SS alone, aclk came 37 ps before clk at FF, and
# the crossing missed hold there. Each round takes, for every tree, the count
# that leaves the smaller of the two corners' worst gaps, at the delay per
# buffer seen so far at each corner. The groups along the row are balanced
# the same way against their own tile, since the count that their chains got
# from the tile's view alone left the reset line's first register 59.6 ps
# before the port registers' mean at SS.
proc balance_trees {block delay_master trunk_master trees arrivals} {
  set measured {}
  for {set round 0} {$round < 3} {incr round} {
    set added {}
    dict for {key tree} $trees {
      lassign $tree target root_net loads steps
      set gaps {}
      foreach corner {SS FF} {
        set corner_arrivals [dict get $arrivals $corner]
        dict set gaps $corner [expr {[dict get $corner_arrivals $target] - [dict get $corner_arrivals $key]}]
      }
      puts [format "Clock balance: round %d, %s %.1f ps to %s at SS, %.1f ps at FF" $round $key \
        [dict get $gaps SS] $target [dict get $gaps FF]]
      set count 0
      set best [expr {max(abs([dict get $gaps SS]), abs([dict get $gaps FF]))}]
      set worst_gap $best
      for {set trial 1} {$trial < 40} {incr trial} {
        set worst [expr {max(abs([dict get $gaps SS] - $trial * [dict get $steps SS]), \
          abs([dict get $gaps FF] - $trial * [dict get $steps FF]))}]
        if {$worst < $best} {
          set best $worst
          set count $trial
        }
      }

      # Stop short of either corner's gap until a step has been measured
      # The delay per buffer is only a guess until the tree's first chain is
      # measured, and a chain that overshoots cannot be taken back. Where one
      # corner's gap is below a step, a tree whose step is still a guess gets
      # nothing, unless the guess halves its worst gap: the register tree
      # 3 ps before the tiles at SS and 21.8 ps at FF got one buffer, which
      # took 26.4 ps at SS, where 20 were guessed, and left it 23.4 ps late
      # there. Stopped short in every round, a tree 28.3 ps before the tiles
      # at SS and 1.8 ps at FF kept its gap, which the response path from
      # tile 0 into the engine lost at SS.
      set short [expr {max(0, int(min([dict get $gaps SS] / [dict get $steps SS], [dict get $gaps FF] / [dict get $steps FF])))}]
      if {![dict exists $measured $key] && $best > 0.5 * $worst_gap} {
        set count [expr {min($count, $short)}]
      }
      if {$count < 1} continue
      set loads [delay_chain $block $delay_master $trunk_master $root_net $loads $count ${key}_delay_${round}]
      dict set trees $key [list $target $root_net $loads $steps]
      dict set added $key $count
    }
    if {[dict size $added] == 0} break
    global_connect
    set before $arrivals
    set arrivals [clock_arrivals]
    dict for {key count} $added {
      lassign [dict get $trees $key] target root_net loads steps
      foreach corner {SS FF} {
        set moved [expr {[dict get $arrivals $corner $key] - [dict get $before $corner $key]}]
        dict set steps $corner [expr {max(3.0, $moved / $count)}]
      }
      dict set measured $key 1
      dict set trees $key [list $target $root_net $loads $steps]
    }
  }
  dict for {key tree} $trees {
    set target [lindex $tree 0]
    puts [format "Clock balance: %s left %.1f ps from %s at SS and %.1f ps at FF" $key \
      [expr {[dict get $arrivals SS $target] - [dict get $arrivals SS $key]}] $target \
      [expr {[dict get $arrivals FF $target] - [dict get $arrivals FF $key]}]]
  }
  return $arrivals
}

# Balance clk after the tiles, the row groups to their tiles, then aclk to clk
# Where the register tree is deeper than the tiles' trunk, the delay goes
# ahead of the trunk's root instead, which the banks and the row groups
# follow.
set arrivals [clock_arrivals]
puts "Clock balance: tile pins at SS [dict get $arrivals SS pins]"
puts "Clock balance: tile pins at FF [dict get $arrivals FF pins]"
set root_input [[$block findInst tile_clock_root] findITerm A]
if {[dict get $arrivals SS clk_target] + [dict get $arrivals FF clk_target] >= [dict get $arrivals SS clk] + [dict get $arrivals FF clk]} {
  set trees [dict create clk [list clk_target [[lindex $clk_loads 0] getNet] $clk_loads [dict create SS 20.0 FF 11.0]]]
} else {
  set trees [dict create tiles [list tile_target [$root_input getNet] [list $root_input] [dict create SS 20.0 FF 11.0]]]
}
# The east strip's result registers are port registers, and follow the
# mean of the clk registers, not tile 7, which the offset above leaves
# 42 ps earlier at SS.
dict for {group head} $row_heads {
  lassign $head root_net loads
  dict set trees row_$group [list [expr {$group eq "east" ? "clk" : "tile_$group"}] $root_net $loads \
    [dict create SS 15.5 FF 9.0]]
}
dict set trees keys [list key_target $register_return [list [[$block findInst key_clock] findITerm A]] \
  [dict create SS 20.0 FF 11.0]]
set arrivals [balance_trees $block $delay_master $trunk_master $trees $arrivals]
set trees [dict create aclk [list clk [[lindex $aclk_loads 0] getNet] $aclk_loads [dict create SS 20.0 FF 11.0]]]
set arrivals [balance_trees $block $delay_master $trunk_master $trees $arrivals]
file delete $::env(RESULTS_DIR)/4_0_trunk.odb

# Read the constraints again on the built trees
# Repair times the clock wires as the balance measured them.
set ::clock_tree_built 1
read_sdc $::env(EMT_TOP_SDC)
source $::env(FLOW_TOP)/clock_rc.tcl
estimate_parasitics -placement

# Repair setup and hold at both corners
# The hold buffers on the bank write data, the AXI to engine crossing and the
# input ports outnumber the stock limit of a fifth of the instances.
repair_timing_helper -max_buffer_percent 50

# Legalise the new cells
detailed_placement
check_placement -verbose
