# Top pin placement

source $::env(FLOW_TOP)/outline.tcl

# West edge: keys, clock and reset
# The keys face the ingress register in the west column, level with the tile
# row.
set middle_low [expr {$tile_y - 20}]
set middle_high [expr {$tile_y + $tile_height + 20}]
set_io_pin_constraint -region left:$middle_low-$middle_high \
  -pin_names [get_ports {key_* clk rst_n}]

# East edge: results
# They leave the egress register in the east strip, level with tile 7's
# lookup bus outputs.
set_io_pin_constraint -region right:$tile_y-[expr {$tile_y + $tile_height}] \
  -pin_names [get_ports res_*]

# South edge: AXI4-Lite, its clock and reset, scan
# The AXI4-Lite slave and the west column's flops sit at the west end, and
# every chain starts and ends there.
set west_end [expr {$core_margin + $west_width - 2}]
set_io_pin_constraint -region bottom:2-$west_end \
  -pin_names [get_ports {axi_* aclk aresetn scan_en scan_in* scan_out*}]

# Place the pins on M4 (west and east) and M5 (south)
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
