# Top level, functional mode

# Clocks
# aclk is divided from clk outside the block, so both start at time 0 and
# every aclk edge falls on every second clk edge.
create_clock -name clk -period 909 [get_ports clk]
create_clock -name aclk -period 1818 -waveform {0 909} [get_ports aclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Related clocks
# The two ports may rise up to 20 ps apart, which is added to the uncertainty
# of every path between the clocks.
set_clock_uncertainty -setup 47 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -setup 47 -from [get_clocks aclk] -to [get_clocks clk]
set_clock_uncertainty -hold 30 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -hold 30 -from [get_clocks aclk] -to [get_clocks clk]

# Keep a margin on the crossing in the flow
# The flow times estimated clock wires, and once routed the aclk registers
# moved 47 ps against the clk registers. Repair in the flow therefore keeps
# 25 ps of hold and 20 ps of setup more on every path between the clocks.
if {[info exists ::env(EMT_TOP_FLOW)]} {
  set_clock_uncertainty -setup 67 -from [get_clocks clk] -to [get_clocks aclk]
  set_clock_uncertainty -setup 67 -from [get_clocks aclk] -to [get_clocks clk]
  set_clock_uncertainty -hold 55 -from [get_clocks clk] -to [get_clocks aclk]
  set_clock_uncertainty -hold 55 -from [get_clocks aclk] -to [get_clocks clk]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Macro derates
# The banks have a single typical Liberty view, read at every corner.
set banks [get_cells -filter "ref_name == fakeram7_256x256" *]
set_timing_derate -early 0.90 -cell_delay $banks
set_timing_derate -late 1.10 -cell_delay $banks

# Scan enable
# The flow sets EMT_TOP_FLOW to leave scan_en free, so that hold repair also
# sees the shift paths. Its setup paths are dropped there: scan_en reaches
# the far tiles across the 1 mm row, which is timed in mode shift at the shift
# clock, and it is held at 0 in this mode.
if {![info exists ::env(EMT_TOP_FLOW)]} {
  # Hold scan_en low outside test
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Leave scan_en's setup to mode shift
  set_false_path -setup -from [get_ports scan_en]
}

# Leave the scan inputs' setup to mode shift
# The scan flops' Liberty checks SI against CLK whatever SE is, while this
# mode holds scan_en at 0, so every flop's mux passes D and no value on SI is
# ever captured here. Each clk chain returns from tile 7 to the west column
# over 1 mm, which mode shift times at the 10 ns shift clock, and which read
# -179 ps at 909 ps after the tree. Hold on SI stays timed in both modes.
set scan_flops [get_cells -quiet -filter "ref_name =~ SDFH*" *]
if {[llength $scan_flops] > 0} {
  set_false_path -setup -to [get_pins -of_objects $scan_flops -filter "name == SI"]
}

# Port groups
set key_inputs [get_ports key_*]
set result_outputs [get_ports res_*]
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk aclk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# Port budgets, from the mean clock arrival at the registers
# Flat timing, which also holds the tiles' registers, names the registers
# nearest the means of the top's own registers, as sign-off of the top
# measures them: it reads this file once for the clocks, with the budgets
# at the clock edge (an empty list), then again with the two reference pins
# (scripts/flat_timing.tcl). It times the built trees, which at_mean_arrival
# would otherwise propagate.
source /opt/signoff/sdc.tcl
if {[info exists ::emt_flat_reference]} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::emt_flat_reference] && [llength $::emt_flat_reference] == 2} {
  lassign $::emt_flat_reference core_pin bus_pin
  set core [list -clock clk -reference_pin [get_pins $core_pin]]
  set bus [list -clock aclk -reference_pin [get_pins $bus_pin]]
} elseif {[info exists ::emt_flat_reference]} {
  set core [list -clock clk]
  set bus [list -clock aclk]
} else {
  set core [at_mean_arrival clk]
  set bus [at_mean_arrival aclk]
}

# Lookup port
# The flow repairs the key inputs' hold against 20 ps more: run 005 lost
# 17 ps of their hold from the repair after the tree to the routed layout
# (key_tag[5] into lk_tag[101] at -6.9 ps at FF, 45 endpoints), as the key
# registers moved against the register nearest the mean.
set key_hold [expr {[info exists ::env(EMT_TOP_FLOW)] ? -20 : 0}]
set_input_delay {*}$core -max 365 $key_inputs
set_input_delay {*}$core -min $key_hold $key_inputs
set_output_delay {*}$core -max 410 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

# AXI4-Lite port
set_input_delay {*}$bus -max 910 $axi_inputs
set_input_delay {*}$bus -min 0 $axi_inputs
set_output_delay {*}$bus -max 910 $axi_outputs
set_output_delay {*}$bus -min 0 $axi_outputs

# Resets
# rst_n feeds tile 0, the first register of the reset line along the tile
# row, the key register and the AXI4-Lite slave, all at the west end, and
# the outside keeps a fifth of the period. aresetn is an AXI4-Lite signal
# and has the interface's 910 ps: it reaches registers only.
set_input_delay {*}$core -max 180 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$bus -max 910 [get_ports aresetn]
set_input_delay {*}$bus -min 0 [get_ports aresetn]

# Launch rst_n's path to the readies at the aclk edge
# rst_n changes only within 180 ps after a rising edge of aclk (integration
# guide, Resets), so a change that an aclk edge samples starts at the clk edge
# of the aclk edge before, one clk period ahead of the clk edge in between that
# the timer takes by default.
set readies [get_ports {axi_awready axi_wready axi_arready}]
set_multicycle_path -setup -start 2 -from [get_ports rst_n] -to $readies
set_multicycle_path -hold -start 1 -from [get_ports rst_n] -to $readies

# Scan ports
# Chains 0 to 7 shift on clk and chain 8 on aclk. The scan outputs come from
# functional registers, so they are timed in this mode too.
set_input_delay {*}$core -max 180 [concat $clk_scan_inputs [get_ports scan_en]]
set_input_delay {*}$core -min 0 [concat $clk_scan_inputs [get_ports scan_en]]
set_output_delay {*}$core -max 410 $clk_scan_outputs
set_output_delay {*}$core -min 0 $clk_scan_outputs
set_input_delay {*}$bus -max 910 [get_ports {scan_in[8]}]
set_input_delay {*}$bus -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$bus -max 910 [get_ports {scan_out[8]}]
set_output_delay {*}$bus -min 0 [get_ports {scan_out[8]}]
