# Stage tile repair after the clock tree

# Read the constraints again on the built tree
# The port budgets count from the registers' mean clock arrival, which only
# exists once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(EMT_TILE_SDC)
estimate_parasitics -placement

# Report the tree
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency

# Size the inverters in front of the chain output port buffers
# SDFH has only QN, so each chain output register drives its port buffer
# through an inverter. Synthesis left INVx1, which took 113 ps into the wire
# to the east edge and missed the port budget after extraction.
set block [ord::get_db_block]
set inverter_master [[ord::get_db] findMaster INVx3_ASAP7_75t_L]
set sized 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || ![regexp {^(lk|mreq|mrsp)_out_} [$bterm getName]]} continue
  foreach port_iterm [[$bterm getNet] getITerms] {
    if {![$port_iterm isOutputSignal]} continue
    set port_buffer [$port_iterm getInst]
    set input_net [[$port_buffer findITerm A] getNet]
    if {$input_net eq "NULL"} continue
    foreach iterm [$input_net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[string match INVx1_* [[$driver getMaster] getName]] || [string match INVxp* [[$driver getMaster] getName]]} {
        $driver swapMaster $inverter_master
        incr sized
      }
    }
  }
}
puts "Output ports: $sized inverters sized to INVx3"
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper

# Legalise the new cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the repaired tile
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
