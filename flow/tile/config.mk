# Stage tile flow settings

# Design
TILE_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = emt_tile
export DESIGN_NICKNAME = emt_tile
export PLATFORM = asap7

export VERILOG_FILES = $(TILE_PROJECT)/rtl/emt_pkg.sv \
                       $(TILE_PROJECT)/rtl/emt_icg.sv \
                       $(sort $(wildcard $(TILE_PROJECT)/rtl/emt_tile*.sv))
export SDC_FILE = $(TILE_PROJECT)/flow/constraints/emt_tile.sdc

# The SDC holds two periods, so the flow is given the functional one
export ABC_CLOCK_PERIOD_IN_PS = 909

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Floorplan
# The core is 115.56 by 57.78 um. At this height the 708 west pins, on every
# second track of M4 and M6, fill 66% of the slots. Synthesis gives 3,219 um2
# of cells and the scan swap adds 322, which fill 53% of the core and leave
# 17% of growth for the tree and repair below 62%. The margins of 2.16 um on
# the west and east keep cells out of the band where the pins fan in, and all
# margins leave room outside the straps to turn into the pins.
export DIE_AREA = 0 0 119.88 60.48
export CORE_AREA = 2.16 1.35 117.72 59.13
export FOOTPRINT_TCL = $(TILE_PROJECT)/flow/tile/pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_PROJECT)/flow/tile/floorplan.tcl
export PDN_TCL = $(TILE_PROJECT)/flow/tile/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TILE_PROJECT)/flow/tile/scan.tcl
export POST_RESIZE_TCL = $(TILE_PROJECT)/flow/tile/repair.tcl

# Buffer the scan enable and other long nets to 25% below the slew limit
# The first routed tile met 0.32 ns on estimated wires and read 0.34 to
# 0.37 ns at 44 to 59 SE pins after extraction.
export SLEW_MARGIN = 25
export CAP_MARGIN = 20

# Clock
# The pre-tree hook buffers the clock gates' own registers, so the builder
# gets clk alone. Its buffers are SLVT, which took 25 ps off the insertion
# delay, and no larger than BUFx16f, without dummy loads: a BUFx24 beside a
# BUFx24 load drew 84 uA into one rail and set the tile's worst drop. The
# tree is built first and the constraints are read again on it,
# because the port budgets count from the registers' mean clock arrival.
# Repair then runs in the post-tree hook at both corners. The hold margin
# covers the gap between the flow's timing and sign-off's, plus the 4 to 6 ps
# that flat timing at the top reads worse inside a block: with 8 ps the
# routed tile kept +4.4 ps alone and read -2.4 ps flat. The setup margin
# covers the chain outputs, whose wires to the east edge read 30 to 40 ps
# slower after extraction than on the placed estimate.
export PRE_CTS_TCL = $(TILE_PROJECT)/flow/tile/pre_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -clk_nets clk -dont_use_dummy_load \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_PROJECT)/flow/tile/post_cts.tcl
export EMT_TILE_SDC = $(TILE_PROJECT)/flow/constraints/emt_tile.sdc
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 20

# Fill
# Decap goes into the north and south bands before detailed routing, so the
# router sees it. Plain filler takes every gap that is left after routing.
export PRE_DETAIL_ROUTE_TCL = $(TILE_PROJECT)/flow/tile/decap.tcl
export FILL_CELLS = $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# Final
# The final stage repairs setup once more on the extracted wires, by
# threshold voltage alone, so that no wire has to be routed again. It runs
# after the fill step, which has no fill to add on this platform and copies
# the routed tile.
export POST_DENSITY_FILL_TCL = $(TILE_PROJECT)/flow/tile/final_repair.tcl
export EMT_TILE_ROUTED_SETUP_MARGIN = 10
export EMT_TILE_ROUTED_HOLD_MARGIN = 10

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
