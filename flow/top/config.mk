# Top level flow settings

# Design
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_TOP := $(PROJECT_ROOT)/flow/top

export DESIGN_NAME = emt_top
export DESIGN_NICKNAME = emt_top
export PLATFORM = asap7

# The RTL list is the design file's, less the tile. The tile is a black box
# given by its abstract's Liberty cell, and slang would elaborate its RTL even
# when told to leave it black.
DESIGN_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/designs/emt_top.json'))['files']))")
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(filter-out rtl/emt_tile%,$(DESIGN_FILES)))
export SDC_FILE = $(PROJECT_ROOT)/flow/constraints/emt_top_func.sdc
export EMT_TOP_FLOW = 1

# Macros
TOP_TILE_ABSTRACT ?= $(PROJECT_ROOT)/build/emt_tile/abstract
export TILE_LEF ?= $(TOP_TILE_ABSTRACT)/emt_tile.lef
export TILE_LIB_SLOW ?= $(TOP_TILE_ABSTRACT)/emt_tile_ss.lib
export TILE_LIB_FAST ?= $(TOP_TILE_ABSTRACT)/emt_tile_ff.lib
export BANK_LEF = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef
export BANK_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib
export ADDITIONAL_LEFS = $(BANK_LEF) $(TILE_LEF)
export ADDITIONAL_LIBS = $(BANK_LIB) $(TILE_LIB_SLOW)

# Synthesis
# The SDC holds two clocks, so the flow is given the faster one.
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ABC_CLOCK_PERIOD_IN_PS = 909
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 0

# Floorplan
# Synthesis gives 1,805 um2 of the top's own cells and the scan swap adds
# about 260. They crowd towards tile 0's west pins, so the 24 um west column
# (8,450 um2) starts at 24% overall. Its 21 um of south edge takes the 127
# AXI, clock, reset and scan pins on every second M5 track. The die height
# follows from the target ratio in outline.tcl. The 8 um east
# strip holds the egress register, the output buffers and the 278 ties of
# tile 7's response inputs.
export TOP_WEST_WIDTH = 24
export TOP_EAST_WIDTH = 8
OUTLINE = TILE_LEF=$(TILE_LEF) BANK_LEF=$(BANK_LEF) TOP_WEST_WIDTH=$(TOP_WEST_WIDTH) \
  TOP_EAST_WIDTH=$(TOP_EAST_WIDTH) tclsh $(FLOW_TOP)/outline.tcl
export DIE_AREA := $(shell $(OUTLINE) die)
export CORE_AREA := $(shell $(OUTLINE) core)
export FOOTPRINT_TCL = $(FLOW_TOP)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_TOP)/reset_split.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_TOP)/macro_place.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_TAPCELL_TCL = $(FLOW_TOP)/channels.tcl
export PDN_TCL = $(FLOW_TOP)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# Global placement leaves some cells on the blocked bus channels beside tile
# 0, so legalization may move cells further than its default 27 um.
export PLACE_DENSITY = 0.50
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 300}
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_TOP)/scan.tcl

# Repair keeps a quarter of the slew limit and a fifth of the capacitance
# limit in hand, since six data pins ended up to 8 ps over 0.32 ns once
# routed.
export SLEW_MARGIN = 25
export CAP_MARGIN = 20
export SKIP_REPORT_METRICS = 1

# Clock tree
# The tree builder clocks the top's registers alone, with the tiles and banks
# taken off the clock before it. The post-tree hook then runs a balanced
# trunk to the eight tile clock pins, hangs each bank row on its tile's pin,
# and delays the register trees so that the top's registers are clocked with
# the tiles' and aclk with clk. Clock wires are estimated on M5, where the
# trunks run. The buffers are the tile's sizes in LVT, since the top maps to
# RVT and LVT alone. Timing is repaired in the hook, against the SDC read
# again with the trees in place. The hold margin covers the gap between the
# flow's timing and sign-off's.
export PRE_CTS_TCL = $(FLOW_TOP)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_TOP)/post_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10

# Setup repair keeps 40 ps in hand. Timed flat, tile 0's response word
# reached the engine 26 ps later than on the tile's view, where it met
# setup by a few picoseconds only.
export SETUP_SLACK_MARGIN = 40
export EMT_TOP_SDC = $(SDC_FILE)

# Final
# The platform gives M8 and M9 no resistance, which stops the final report's
# drop analysis, so the hook sets the extraction rules' values. The tile's
# GDS is merged in, and the banks have none.
export PRE_FINAL_REPORT_TCL = $(FLOW_TOP)/final_report.tcl
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/emt_tile/results/asap7/emt_tile/base/6_final.gds

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_LIB) $(TILE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_LIB) $(TILE_LIB_FAST)
