# Rows in the channels

# Remove the rows, with their taps and end caps, from the tile channels and
# from the gaps between a tile's banks, outer pockets aside. Nothing can then
# be placed there, and no tap is left standing in an empty channel.
source $::env(FLOW_TOP)/outline.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set outer_pocket 8.0
set tile_top [expr {$tile_y + $tile_height}]
set channels {}
for {set stage 0} {$stage < 8} {incr stage} {
  set x [expr {$tile_x0 + $stage * $column_pitch}]
  set x_right [expr {$x + $tile_width}]
  if {$stage < 7} {
    lappend channels [list $x_right $tile_y [expr {$x_right + $tile_channel}] $tile_top]
  }
  lappend channels [list [expr {$x + $bank_width}] [expr {$bottom_bank_y + $outer_pocket}] \
    [expr {$x_right - $bank_width}] [expr {$bottom_bank_y + $bank_height}]]
  lappend channels [list [expr {$x + $bank_width}] $top_bank_y \
    [expr {$x_right - $bank_width}] [expr {$top_bank_y + $bank_height - $outer_pocket}]]
}

# Find the rows that lie inside a channel
set doomed {}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach channel $channels {
    lassign [lmap value $channel {expr {round($value * $dbu)}}] x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      dict lappend doomed [$box yMin] [list [$box xMin] [$box xMax] $row]
      break
    }
  }
}

# Remove their cells, then the rows
set removed 0
foreach inst [$block getInsts] {
  if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  if {![dict exists $doomed [$box yMin]]} continue
  foreach span [dict get $doomed [$box yMin]] {
    lassign $span x0 x1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
set count 0
dict for {y spans} $doomed {
  foreach span $spans {
    odb::dbRow_destroy [lindex $span 2]
    incr count
  }
}
puts "Channel rows removed: $count, with $removed taps and end caps"
