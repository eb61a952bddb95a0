# Rubab-EMT build

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

include flow/tile/tile.mk
include flow/top/top.mk
include model/model.mk
include flow/views.mk

SIGNOFF_OUT := build/signoff

.PHONY: ci axi-paths bench fill-run mutants tile-mutant-probe error-log-proof tile-clock-pins early reset-sim layout-check ir-map scan-shift flat-timing signoff

# Check the RTL against the testbench at both levels
bench:
	signoff run signoff/emt_top.toml --only lock,design,bench --out $(SIGNOFF_OUT)/top-bench
	signoff run signoff/emt_tile.toml --only lock,design,bench --out $(SIGNOFF_OUT)/tile-bench

# Look for logic-only paths from an AXI4-Lite input to an output of the slave
axi-paths:
	python3 scripts/axi_paths.py

# Insert fresh keys until the first full insert, and give the occupancy then
fill-run:
	scripts/fill_run.sh

# Judge the testbench by coverage and mutants of the RTL
mutants:
	signoff run signoff/emt_top.toml --only coverage,mutants --out $(SIGNOFF_OUT)/top-mutants

# Drive the tile and copies with its two surviving mutants from the same inputs
tile-mutant-probe:
	python3 scripts/tile_mutant_probe.py

# Prove the error log's properties on the engine's log block, and that they catch a log without saturation
error-log-proof:
	python3 scripts/error_log_proof.py

# Run the RTL from unknown state through both resets in Icarus
reset-sim:
	python3 scripts/reset_sim.py

# Hold both levels' final databases to the floorplan, utilization and SLVT targets
layout-check:
	python3 scripts/check_layout.py tile $(TILE_RESULTS)/6_final.odb
	python3 scripts/check_layout.py top $(TOP_RESULTS)/6_final.odb

# Solve both levels' grids at 1.25 times the peak power and draw the drop
ir-map:
	IR_TOP_ODB=$${IR_TOP_ODB:-$(TOP_RESULTS)/6_final.odb} IR_TILE_ODB=$${IR_TILE_ODB:-$(TILE_RESULTS)/6_final.odb} \
	IR_TOP_POWER=$${IR_TOP_POWER:-$(SIGNOFF_OUT)/top/power/instances.tsv} \
	IR_TILE_POWER=$${IR_TILE_POWER:-$(SIGNOFF_OUT)/tile/power/instances.tsv} \
	  openroad -exit -no_splash -threads 2 scripts/ir_map.tcl

# Hold every tile's clk pin on the final top to 60 ps of slew at SS
tile-clock-pins:
	openroad -exit -no_splash -threads 1 scripts/tile_clock_pins.tcl

# Shift a pattern through every scan chain of both levels' final netlists
scan-shift:
	python3 scripts/scan_shift.py emt_tile
	python3 scripts/scan_shift.py emt_top

# Time the top and the eight tile copies flat, in both modes at SS and FF
flat-timing:
	scripts/flat_timing.sh

# Build both levels to GDS and run the sign-off command and the project's own checks
signoff:
	scripts/signoff_all.sh

# Hold constraints and taps to the limits on both placed levels
early: tile-place tile-views-placed
	signoff run signoff/emt_tile.toml --early $(TILE_RESULTS)/3_place.odb --out $(SIGNOFF_OUT)/tile-early
	$(MAKE) top-place TOP_TILE_ABSTRACT=$(abspath build/emt_tile/abstract-placed)
	signoff run signoff/emt_top.toml --early $(TOP_RESULTS)/3_place.odb -D tile_views=build/emt_tile/abstract-placed \
	  --out $(SIGNOFF_OUT)/top-early

# Run everything that continuous integration runs
ci:
	scripts/run_ci.sh
