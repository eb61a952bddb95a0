# Top outline

# Read a macro's size from its LEF
proc lef_size {file name} {
  set text [read [open $file]]
  if {![regexp "MACRO $name\\s.*?SIZE\\s+(\\S+)\\s+BY\\s+(\\S+)\\s*;" $text -> width height]} {
    error "no SIZE for $name in $file"
  }
  return [list $width $height]
}

lassign [lef_size $::env(TILE_LEF) emt_tile] tile_width tile_height
lassign [lef_size $::env(BANK_LEF) fakeram7_256x256] bank_width bank_height

# Channels, bands and columns
# The lookup bus and the chains cross the tile channel straight from pin to
# pin, so it needs no cells. The bus channel carries the bank nets between a
# bank row and the tile row: 788 nets a tile edge, which leave the two banks'
# M4 pin columns and spread along M4 and M6 to the tile's M5 pins. At 15 um
# (release 1.0) the channel had 546 such tracks, and the detailed router's
# first pass left 21,849 violations, the largest groups V4 cut spacing and M5
# shorts. At 30 um it has 1,093. The outer bands, north and south of the bank
# rows, make the die about three times as wide as tall: they carry the bumps,
# the upper grid, the bank clock buffers beside the banks' clock pins, taps
# and fill, and no logic.
# The west column holds the move engine, the BIST controller and the
# AXI4-Lite slave, and the east strip the egress register and the ties of
# tile 7's response inputs. The tile channel is kept one site below 10 um,
# 184 sites or 9.936 um, because place_macro moves each tile by up to
# 0.048 um onto its own grid, and 185 sites left four channels at 10.008 um.
set site_width 0.054
set row_height 0.27
set tile_channel [expr {floor(10.0 / $site_width - 1) * $site_width}]
set bus_channel 30.0
set target_ratio 3.0
set west_width $::env(TOP_WEST_WIDTH)
set east_width $::env(TOP_EAST_WIDTH)

# Derive the core and snap it to the placement grid
# The width follows from the row of tiles. The height is the one that gives
# the target ratio, and the outer bands take what the bank rows, the bus
# channels and the tile row leave of it.
set core_margin 1.08
set column_pitch [expr {$tile_width + $tile_channel}]
set core_width [expr {$west_width + 8 * $tile_width + 7 * $tile_channel + $east_width}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set core_height [expr {round(($die_width / $target_ratio - 2 * $core_margin) / $row_height) * $row_height}]
set outer_band [expr {($core_height - 2 * $bank_height - 2 * $bus_channel - $tile_height) / 2}]
if {$outer_band < 0} {
  error "the bank rows, bus channels and tile row do not fit a core [format %.2f $core_height] um tall"
}

# Add the margin
# The core stands 1.08 um (four rows) inside the die, so that the outermost
# rails are whole and keep their vias.
set die_height [expr {$core_height + 2 * $core_margin}]
set aspect_ratio [expr {$die_width / $die_height}]

# Place the columns and bands, in die coordinates
set west_x $core_margin
set tile_x0 [expr {$core_margin + $west_width}]
set bottom_bank_y [expr {$core_margin + $outer_band}]
set tile_y [expr {$bottom_bank_y + $bank_height + $bus_channel}]
set top_bank_y [expr {$tile_y + $tile_height + $bus_channel}]
set core_top [expr {$core_margin + $core_height}]
set core_right [expr {$core_margin + $core_width}]

# Print the areas for make
if {[info exists argv0] && [file tail $argv0] eq [file tail [info script]]} {
  switch [lindex $argv 0] {
    die { puts [format "0 0 %.3f %.3f" $die_width $die_height] }
    core { puts [format "%.3f %.3f %.3f %.3f" $core_margin $core_margin $core_right $core_top] }
    ratio { puts [format "%.3f x %.3f um, %.2f:1" $die_width $die_height $aspect_ratio] }
    bands { puts [format "outer band %.3f, bank rows at %.3f and %.3f, tile row at %.3f um" $outer_band $bottom_bank_y $top_bank_y $tile_y] }
  }
}
