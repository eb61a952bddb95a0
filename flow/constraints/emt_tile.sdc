# Stage tile constraints

# Select the mode
# EMT_TILE_MODE is func or shift in sign-off. The flow leaves it unset, which
# times the functional clock with scan_en free, so that hold repair also sees
# the shift paths.
set mode flow
if {[info exists ::env(EMT_TILE_MODE)]} {
  set mode $::env(EMT_TILE_MODE)
}

# Clock
if {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period 909 [get_ports clk]
}
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Scan enable
# Mode shift leaves scan_en free, with the budget of the broadcast inputs
# below. Held at 1, it would make the timer drop every clock gate's CLK to
# GCLK arc, and with it the clock of every register behind a gate.
if {$mode eq "func"} {
  # Hold scan_en low, as the chip does outside test
  set_case_analysis 0 [get_ports scan_en]
}

# Port groups
set chain_inputs [get_ports {stage_id* lk_in_* mreq_in_* mrsp_in_* scan_in*}]
set broadcast_inputs [get_ports {rst_n scan_en}]
set chain_outputs [get_ports {lk_out_* mreq_out_* mrsp_out_* scan_out*}]
set bank_outputs [get_ports {bank*_addr* bank*_ce bank*_we north_wdata* south_wdata*}]
set bank_inputs [get_ports {bank*_rdata*}]

# Drivers
# The abstract is written without a driver on clk, because the timing model
# would otherwise count that cell's delay into every arc.
if {![info exists ::env(EMT_TILE_ABSTRACT)]} {
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y \
  [concat $chain_inputs $broadcast_inputs $bank_inputs]

# Loads
# A chain output sees the 10 um channel and the next tile's input buffer. A
# bank output sees the wire over the bank and its pin, twice for write data.
set_load 4 $chain_outputs
set_load 40 $bank_outputs

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Tile to tile
# A chain output is a flop, an inverter and the port buffer, about 140 ps at
# SS and 55 ps at FF, and gets 300 ps. The next tile then sees it within
# 330 ps and no earlier than 20 ps, after the channel and 20 ps of skew
# between tile clock pins.
set_input_delay {*}$outside -max 330 $chain_inputs
set_input_delay {*}$outside -min 20 $chain_inputs
set_output_delay {*}$outside -max 582 $chain_outputs
set_output_delay {*}$outside -min -30 $chain_outputs

# Reset and scan enable
# Both are broadcast from the top to all eight tiles, so they get half the
# period outside.
set_input_delay {*}$outside -max 450 $broadcast_inputs
set_input_delay {*}$outside -min 20 $broadcast_inputs

# Banks
# The banks are clocked 10 to 200 ps before the tile's registers, and the top
# wire between a tile edge and a bank pin takes at most 100 ps. Bank setup and
# hold are 50 ps and clock-to-output 218 ps, each with the macro's 10% derate.
# So the address, enables and write data leave 100 + 55 + 200 ps outside and
# hold 55 - 10 ps inside, and read data arrives 240 + 100 - 10 ps late and
# 196 - 200 ps early.
set_output_delay {*}$outside -max 355 $bank_outputs
set_output_delay {*}$outside -min -45 $bank_outputs
set_input_delay {*}$outside -max 330 $bank_inputs
set_input_delay {*}$outside -min -4 $bank_inputs
