# Top scan chains

source $::env(FLOW_TOP)/../scripts/scan_stitch.tcl
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# Stitch chain 8 from the aclk flops
set aclk_flops [scan_flops_of_clock aclk]
puts "Scan stitch: [llength $aclk_flops] flops on aclk"
scan_stitch_bands $aclk_flops 8 1 $buffer

# Find tile 0
# It is the tile whose scan inputs come from the scan_in ports, which the RTL
# wires straight into it, through the port buffers.
set first_tile ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "emt_tile"} continue
  set net [[$inst findITerm "scan_in\[0\]"] getNet]
  for {set depth 0} {$depth < 64 && [llength [$net getBTerms]] == 0} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} break
    set net [[$driver findITerm A] getNet]
  }
  if {[llength [$net getBTerms]] > 0} {
    set first_tile $inst
  }
}
if {$first_tile eq ""} {
  utl::error FLW 921 "Scan stitch: no tile fed from scan_in"
}
puts "Scan stitch: chains 0 to 7 enter [$first_tile getName]"

# Split the clk flops
# The egress register at the east end joins its chains behind tile 7, next to
# the scan_out ports, and every other clk flop heads its chain ahead of tile 0.
set east_edge 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "emt_tile"} {
    set east_edge [expr {max($east_edge, [[$inst getBBox] xMax])}]
  }
}
# Take out the buffers that timing-driven placement put on a net and its
# fanout, through inverters, and return how many
proc drop_placer_buffers {net} {
  set block [ord::get_db_block]
  set buffers {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      if {![$iterm isInputSignal] || [llength [$cell getITerms]] > 4} continue
      if {[string match BUF* $master] && [regexp {^(wire|place|load_slew|split)[0-9]+$} [$cell getName]]} {
        lappend buffers $cell
        lappend nets [[$cell findITerm Y] getNet]
      } elseif {[string match INV* $master]} {
        lappend nets [[$cell findITerm Y] getNet]
      }
    }
  }
  foreach buffer $buffers {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $buffer} continue
      $iterm disconnect
      $iterm connect $input
    }
    foreach bterm [$output getBTerms] {
      $bterm disconnect
      $bterm connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  return [llength $buffers]
}

# Place the reset line's registers beside the tiles that they reset
# Each feeds the next, so wire length alone leaves them anywhere along the
# row. Each goes to the bus channel at the west end of its tile, next to the
# tile's rst_n pin, and the next hop is one tile long. The register is found
# from the pin through its inverter and any buffers that timing-driven
# placement put on the net, since synthesis numbers the line's registers
# from the other end.
set dbu [$block getDbUnitsPerMicron]
for {set stage 1} {$stage < 8} {incr stage} {
  set tile [$block findInst u_tile_$stage]
  set net [[$tile findITerm rst_n] getNet]
  set register ""
  for {set depth 0} {$depth < 8 && $register eq ""} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    if {[[$driver getMaster] isSequential]} {
      set register $driver
    } else {
      set net [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
    }
  }
  if {$register eq ""} {
    utl::error FLW 923 "Reset line: no register drives the rst_n pin of [$tile getName]"
  }
  set box [$tile getBBox]
  $register setLocation [expr {[$box xMin] + $dbu}] [expr {[$box yMax] + 2 * $dbu}]
  puts "Reset line: [$register getName] placed beside [$tile getName]"

  # Take out the buffers that timing-driven placement put behind the register
  # They were placed for where the register stood before, and led tile 7's
  # reset register to the egress register by way of tile 6 (-154 ps at SS).
  # Repair after this hook buffers the nets again where they end up.
  set dropped [drop_placer_buffers [[$register findITerm QN] getNet]]
  puts "Reset line: $dropped placement buffers taken out behind [$register getName]"
}

# Flops along the tile row, such as the reset line's, join the tails of the
# chains behind tile 7, so that every tile's scan input is driven as in the
# synthesized netlist. Stitched between the tiles, they changed 14 tile scan
# inputs, which equivalence then could not match.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "emt_tile"} {
    lappend tiles [list [[$inst getBBox] xMin] $inst]
  }
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]
set row_start [[[lindex $tiles 0] getBBox] xMax]
set row_end [[[lindex $tiles end] getBBox] xMin]
set head_flops {}
set tail_flops {}
set row_flops {}
foreach inst [scan_flops_of_clock clk] {
  set x [[$inst getBBox] xMin]
  if {$x > $row_end} {
    lappend tail_flops $inst
  } elseif {$x < $row_start} {
    lappend head_flops $inst
  } else {
    set gap 1
    for {set k 2} {$k < [llength $tiles]} {incr k} {
      if {abs($x - [[[lindex $tiles $k] getBBox] xMin]) < abs($x - [[[lindex $tiles $gap] getBBox] xMin])} {
        set gap $k
      }
    }
    dict lappend row_flops $gap $inst
  }
}
puts "Scan stitch: [llength $head_flops] clk flops ahead of the tiles,\
  [llength [concat {*}[dict values $row_flops]]] between them, [llength $tail_flops] behind them"

# Cut flops into eight bands from south to north
proc scan_bands {flops} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend keyed [list $y $x $inst]
  }
  set by_height {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend by_height [lindex $entry 2]
  }
  set total [llength $by_height]
  set bands {}
  for {set chain 0} {$chain < 8} {incr chain} {
    lappend bands [lrange $by_height [expr {$chain * $total / 8}] [expr {($chain + 1) * $total / 8 - 1}]]
  }
  return $bands
}

# Link flops one after another from a net, and return the last flop's net
proc scan_link {members previous} {
  set block [ord::get_db_block]
  foreach inst $members {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      $qn connect $previous
    }
  }
  return $previous
}

# Find tile 7
# Its scan outputs reach the scan_out ports, through the port buffers.
set last_tile ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "emt_tile"} continue
  set net [[$inst findITerm "scan_out\[0\]"] getNet]
  for {set depth 0} {$depth < 64 && [llength [$net getBTerms]] == 0} {incr depth} {
    set sink ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
        set sink [$iterm getInst]
      }
    }
    if {$sink eq "" || [$sink findITerm Y] eq "NULL"} break
    set net [[$sink findITerm Y] getNet]
  }
  if {[llength [$net getBTerms]] > 0} {
    set last_tile $inst
  }
}
if {$last_tile eq ""} {
  utl::error FLW 922 "Scan stitch: no tile drives scan_out"
}

# Deal the row's flops out to the chains from east to west
set row_members [dict create 0 {} 1 {} 2 {} 3 {} 4 {} 5 {} 6 {} 7 {}]
set keyed {}
foreach inst [concat {*}[dict values $row_flops]] {
  lappend keyed [list [lindex [$inst getLocation] 0] $inst]
}
set index 0
foreach entry [lsort -integer -decreasing -index 0 $keyed] {
  dict lappend row_members [expr {$index % 8}] [lindex $entry 1]
  incr index
}

# Stitch chains 0 to 7 behind tile 7
# Every top flop follows the tiles, so that each tile's scan inputs are
# driven as in the synthesized netlist: tile 0's from the ports and each
# other tile's from the tile before. A chain leaves tile 7 through its band
# of the egress register, runs back west through its share of the row's
# flops and its band of the west column, east to west, and ends at its
# scan_out port on the west column's south edge.
set column_width [expr {3 * [$block getDbUnitsPerMicron]}]
set head_bands [scan_bands $head_flops]
set tail_bands [scan_bands $tail_flops]
for {set chain 0} {$chain < 8} {incr chain} {
  set tile_output [$last_tile findITerm "scan_out\[$chain\]"]
  drop_placer_buffers [$tile_output getNet]
  set exit [$tile_output getNet]
  set sinks {}
  foreach iterm [$exit getITerms] {
    if {$iterm ne $tile_output} {
      lappend sinks $iterm
    }
  }
  set ports [$exit getBTerms]
  set members [concat [scan_band_order [lindex $tail_bands $chain] $column_width] \
    [dict get $row_members $chain] [lreverse [scan_band_order [lindex $head_bands $chain] $column_width]]]
  foreach iterm $sinks {
    $iterm disconnect
  }
  foreach bterm $ports {
    $bterm disconnect
  }
  set tail_net [scan_link $members $exit]
  foreach iterm $sinks {
    $iterm connect $tail_net
  }

  # Give a bare scan_out port its own buffer
  # The chain's last flop also drives logic, and without a port buffer
  # sign-off's port check fails on scan_out[0] and scan_out[1].
  foreach bterm $ports {
    set port_buffer [odb::dbInst_create $block $buffer scan_out_buffer_$chain]
    set port_net [odb::dbNet_create $block scan_out_net_$chain]
    [$port_buffer findITerm A] connect $tail_net
    [$port_buffer findITerm Y] connect $port_net
    $bterm connect $port_net
    set box [$bterm getBBox]
    $port_buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + $dbu}]
    $port_buffer setPlacementStatus PLACED
  }
  puts "Scan stitch: chain $chain has [llength $members] top flops behind the tiles,\
    [llength [dict get $row_members $chain]] of them along the row"
}
