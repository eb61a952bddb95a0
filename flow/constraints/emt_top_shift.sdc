# Top level, shift mode

# Clocks
# Both clock ports carry the same 100 MHz shift clock.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name aclk -period 10000 [get_ports aclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Related clocks
# The two ports may rise up to 20 ps apart, which is added to the uncertainty
# of every path between the clocks.
set_clock_uncertainty -setup 47 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -setup 47 -from [get_clocks aclk] -to [get_clocks clk]
set_clock_uncertainty -hold 30 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -hold 30 -from [get_clocks aclk] -to [get_clocks clk]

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
# scan_en is left free, with the 3 ns of the other inputs below. Held at 1,
# it would make the timer drop every clock gate's CLK to GCLK arc, and with it
# the clock of every register behind a gate.

# Port groups
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set clk_inputs [get_ports {key_* rst_n scan_en}]
set aclk_inputs [get_ports -filter "direction == input" {axi_* aresetn}]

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

# Scan ports
# The tester gets 3 ns of the 10 ns shift cycle on each side.
set_input_delay {*}$core -max 3000 $clk_scan_inputs
set_input_delay {*}$core -min 0 $clk_scan_inputs
set_output_delay {*}$core -max 3000 $clk_scan_outputs
set_output_delay {*}$core -min 0 $clk_scan_outputs
set_input_delay {*}$bus -max 3000 [get_ports {scan_in[8]}]
set_input_delay {*}$bus -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$bus -max 3000 [get_ports {scan_out[8]}]
set_output_delay {*}$bus -min 0 [get_ports {scan_out[8]}]

# Other ports
# They hold still during shift but stay timed, with the same 3 ns.
set_input_delay {*}$core -max 3000 $clk_inputs
set_input_delay {*}$core -min 0 $clk_inputs
set_output_delay {*}$core -max 3000 [get_ports res_*]
set_output_delay {*}$core -min 0 [get_ports res_*]
set_input_delay {*}$bus -max 3000 $aclk_inputs
set_input_delay {*}$bus -min 0 $aclk_inputs
set_output_delay {*}$bus -max 3000 [get_ports -filter "direction == output" axi_*]
set_output_delay {*}$bus -min 0 [get_ports -filter "direction == output" axi_*]
