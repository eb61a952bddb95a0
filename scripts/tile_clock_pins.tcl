# Slew and arrival at each tile's clk pin on the top's final database, at SS
#
# Run from the project's root:
#   openroad -exit -no_splash -threads 1 scripts/tile_clock_pins.tcl
# The routed ECO gives no macro clock pin a repeater, so sign-off, which holds
# register clock pins to 60 ps, does not judge these pins; flat timing times
# each tile's tree from its pin. This prints what the pins read.
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach lib [glob $platform/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
    read_liberty $lib
  }
}
read_liberty $platform/fakeram7_256x256.lib
read_liberty build/emt_tile/abstract/emt_tile_ss.lib
set results build/emt_top/results/asap7/emt_top/base
read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc flow/constraints/emt_top_func.sdc
read_spef $results/6_final.spef
for {set i 0} {$i < 8} {incr i} {
  set pin [get_pins u_tile_$i/clk]
  puts [format "u_tile_%d/clk slew %.1f ps, arrival %.1f ps" $i \
    [get_property $pin slew_max] [get_property $pin arrival_max_rise]]
}
