# Tile clock pin slew

# The routed ECO gives no macro clock pin a repeater, and sign-off, which
# holds register clock pins to 60 ps, does not judge these pins. This holds
# each tile's clk pin on the top's final database to the same limit at SS.
set limit [expr {[info exists ::env(TILE_CLOCK_SLEW)] ? $::env(TILE_CLOCK_SLEW) : 60.0}]
set results [expr {[info exists ::env(TILE_CLOCK_RESULTS)] ? $::env(TILE_CLOCK_RESULTS) : "build/emt_top/results/asap7/emt_top/base"}]

# Load the top at SS with its extracted wires
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach lib [glob $platform/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
    read_liberty $lib
  }
}
read_liberty $platform/fakeram7_256x256.lib
read_liberty build/emt_tile/abstract/emt_tile_ss.lib
foreach file {6_final.odb 6_final.spef} {
  if {![file exists $results/$file]} {
    puts "tile clock pins: FAIL, no $results/$file"
    exit 1
  }
}
read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc flow/constraints/emt_top_func.sdc
read_spef $results/6_final.spef

# Hold every tile's clk pin to the limit
set over 0
set worst 0.0
for {set stage 0} {$stage < 8} {incr stage} {
  set pin [get_pins u_tile_$stage/clk]
  set slew [get_property $pin slew_max]
  set worst [expr {max($worst, $slew)}]
  if {$slew > $limit} {
    incr over
  }
  puts [format "u_tile_%d/clk slew %.1f ps, arrival %.1f ps" $stage $slew [get_property $pin arrival_max_rise]]
}
if {$over > 0} {
  puts [format "tile clock pins: FAIL, %d of 8 over %.0f ps at SS, worst %.1f ps" $over $limit $worst]
  exit 1
}
puts [format "tile clock pins: PASS, 8 of 8 at most %.0f ps at SS, worst %.1f ps" $limit $worst]
