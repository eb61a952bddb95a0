# Top clock arrivals at one corner

# Load the top at one corner alone, as sign-off times it
set corner $::env(EMT_TOP_MEASURE_CORNER)
if {$corner eq "SS"} {
  set tile_view $::env(TILE_LIB_SLOW)
  set libraries [concat $::env(WC_NLDM_LIB_FILES) $::env(BANK_LIB) $tile_view]
} elseif {$corner eq "FF"} {
  set tile_view $::env(TILE_LIB_FAST)
  set libraries [concat $::env(BC_NLDM_LIB_FILES) $::env(BANK_LIB) $tile_view]
} else {
  error "Clock measure: unknown corner $corner"
}
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/4_0_trunk.odb
unset -nocomplain ::env(EMT_TOP_FLOW)
set ::clock_tree_built 1
read_sdc $::env(EMT_TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_TOP)/clock_rc.tcl
estimate_parasitics -placement

# Take each clock pin's latency midway between early and late
# Sign-off measures the registers' latencies so, and the constraints count
# the port budgets from their mean. The tile pins were taken late before,
# which is 5% more than midway, and that put the top's registers 41 ps after
# the tiles' registers at SS in run 005, with the east group at tile 7's.
proc midway {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}

# Add the tile's mean clock tree path to the mean arrival at its clock pins
set view [read [open $tile_view]]
regexp {min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $view -> tile_min
regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $view -> tile_max
set pins {}
for {set stage 0} {$stage < 8} {incr stage} {
  lappend pins [midway [get_pins u_tile_$stage/clk]]
}
set tiles [expr {[tcl::mathop::+ {*}$pins] / 8 + ($tile_min + $tile_max) / 2}]
set arrivals [list pins $pins tiles $tiles clk [mean_clock_arrival clk] aclk [mean_clock_arrival aclk]]

# Clock the top's registers 30 ps after the tiles' registers at SS, 10 at FF
# Tile 0's response reaches the engine's slot words through the check bits'
# XOR trees, the top's worst setup paths, while the engine's requests into
# tile 0 kept 190 ps of setup at the tree stage of top run 009. The offset
# is smaller at FF, where the tile's response into the engine must hold.
set skew [expr {$corner eq "SS" ? 30.0 : 10.0}]
lappend arrivals clk_target [expr {$tiles + $skew}] tile_target [expr {[dict get $arrivals clk] - $skew}]
for {set stage 0} {$stage < 8} {incr stage} {
  lappend arrivals tile_$stage [expr {[lindex $pins $stage] + ($tile_min + $tile_max) / 2}]
}

# Add the mean arrival at each group of registers along the row
foreach net [get_nets -quiet row_clock_*_clock] {
  regexp {^row_clock_(.+)_clock$} [get_full_name $net] -> group
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set sum [expr {$sum + [midway $pin]}]
    incr count
  }
  if {$count == 0} {
    error "Clock measure: no registers on [get_full_name $net]"
  }
  lappend arrivals row_$group [expr {$sum / $count}]
}

# Add the mean arrival at the key registers, and theirs to be
# The key registers are balanced to 25 ps before the clk registers' mean.
set sum 0.0
set count 0
foreach net [get_nets -quiet key_clock_leaf_*_clock] {
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set sum [expr {$sum + [midway $pin]}]
    incr count
  }
}
if {$count > 0} {
  lappend arrivals keys [expr {$sum / $count}] key_target [expr {[dict get $arrivals clk] - 25.0}]
}

# Write the arrivals
set file [open $::env(RESULTS_DIR)/4_0_arrivals_$corner.txt w]
puts $file $arrivals
close $file
