# Top level build

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(TOP_ROOT)/flow/top
TOP_CONFIG := $(TOP_FLOW)/config.mk
TOP_WORK ?= $(TOP_ROOT)/build/emt_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/emt_top/base
TOP_LOGS := $(TOP_WORK)/logs/asap7/emt_top/base
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_THREADS ?= 4

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin. Scan flops are barred in synthesis only, so
# that repair can size them after the swap.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
  NUM_CORES=$(TOP_THREADS) 'DONT_USE_CELLS=$(TOP_DONT_USE)'
TOP_SYNTH_ORFS = $(TOP_ORFS) 'DONT_USE_CELLS=$(TOP_DONT_USE) SDF*'

# From the clock tree on, the delay cells HB1xp67 to HB4xp67 are free for
# hold repair, as in the tile.
TOP_HOLD_DONT_USE := *x1p*_ASAP7* A*xp*_ASAP7* HAxp5_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* \
  N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* ICG* DFFHQx4_ASAP7*
TOP_LATE_ORFS = $(TOP_ORFS) 'DONT_USE_CELLS=$(TOP_HOLD_DONT_USE)'
TOP_GUI = env QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit -threads $(TOP_THREADS)

TOP_RTL := $(addprefix $(TOP_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(TOP_ROOT)/designs/emt_top.json'))['files']))"))
TOP_SDC := $(TOP_ROOT)/flow/constraints/emt_top_func.sdc
TOP_TILE_ABSTRACT ?= $(TOP_ROOT)/build/emt_tile/abstract
TOP_TILE_VIEWS := $(wildcard $(TOP_TILE_ABSTRACT)/emt_tile*)
TOP_TILE_GDS := $(TOP_ROOT)/build/emt_tile/results/asap7/emt_tile/base/6_final.gds
TOP_SHARED := $(wildcard $(TOP_ROOT)/flow/scripts/scan_*.tcl)

# Record how long each stage took
TOP_TIMED = /usr/bin/time -f "%e s" -o $(TOP_LOGS)/$(1).time

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-final top-report top-ir-estimate top-clean
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_3_fillcell.odb
top-eco: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.gds
top-ir-estimate: $(TOP_WORK)/ir/drop.txt

# Report a stage's timing at SS and FF, one session each
TOP_REPORT = $(foreach corner,ss ff,\
  EMT_TOP_STAGE=$(1) EMT_TOP_CORNER=$(corner) EMT_TOP_SDC=$(TOP_SDC) $(TOP_ORFS) run \
    RUN_SCRIPT=$(TOP_FLOW)/report_stage.tcl RUN_LOG_NAME_STEM=$(1)_report_$(corner) &&) true

# Stage settings
# Each stage depends only on its own sections of the configuration, so a
# changed setting restarts the flow from the first stage that reads it.
TOP_SECTIONS := Design|Macros|Synthesis|Floorplan|Placement|Clock tree|Final|Corners
$(TOP_STAMPS)/%.mk: FORCE
	@mkdir -p $(TOP_STAMPS)
	@awk -v want="$(TOP_SECTION_$*)" '/^# ($(TOP_SECTIONS))$$/ {keep = (substr($$0, 3) == want)} keep' \
	  $(TOP_CONFIG) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
TOP_SECTION_design := Design
TOP_SECTION_macros := Macros
TOP_SECTION_synth := Synthesis
TOP_SECTION_floorplan := Floorplan
TOP_SECTION_place := Placement
TOP_SECTION_corners := Corners
TOP_SECTION_clock := Clock tree
TOP_SECTION_final := Final

FORCE:

# Synthesis, with the tile as a black box
$(TOP_RESULTS)/1_synth.odb: $(TOP_RTL) $(TOP_SDC) $(TOP_TILE_VIEWS) \
    $(TOP_STAMPS)/design.mk $(TOP_STAMPS)/macros.mk $(TOP_STAMPS)/synth.mk
	@mkdir -p $(TOP_LOGS)
	@echo "top-synth: synthesising emt_top"
	$(TOP_SYNTH_ORFS) clean_synth
	$(call TOP_TIMED,synth) $(TOP_SYNTH_ORFS) synth
	@echo "top-synth: own cells, macros aside"
	@awk '/cells$$/ {total = $$1} /emt_tile|fakeram7/ {macros += $$1} END {print "  " total - macros}' \
	  $(TOP_WORK)/reports/asap7/emt_top/base/synth_stat.txt

# Floorplan: outline, pins, scan swap, tiles and banks, taps, power grid
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_STAMPS)/floorplan.mk \
    $(TOP_FLOW)/outline.tcl $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/macro_place.tcl \
    $(TOP_FLOW)/channels.tcl $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/bumps.tcl $(TOP_FLOW)/reset_split.tcl $(TOP_SHARED)
	@echo "top-floorplan: floorplanning emt_top"
	$(call TOP_TIMED,floorplan) $(TOP_ORFS) do-floorplan

# Placement through detailed placement, then timing at SS and a picture
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_STAMPS)/place.mk \
    $(TOP_STAMPS)/corners.mk $(TOP_FLOW)/scan.tcl $(TOP_FLOW)/report_stage.tcl \
    $(TOP_FLOW)/image.tcl $(TOP_SHARED)
	@echo "top-place: placing emt_top"
	$(call TOP_TIMED,place) $(TOP_ORFS) do-place
	@echo "top-place: timing at SS and FF"
	$(call TOP_REPORT,3_place)
	@echo "top-place: picture"
	cd $(TOP_ROOT) && EMT_TOP_ODB=$(TOP_RESULTS)/3_place.odb EMT_TOP_IMAGE=$(TOP_WORK)/emt_top_place.png \
	  openroad -no_init -exit -threads $(TOP_THREADS) $(TOP_FLOW)/image.tcl > $(TOP_LOGS)/3_image.log 2>&1

# Clock trees, with the bank clocks taken off before and attached after, and
# repair against the constraints read again on the trees
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_STAMPS)/clock.mk $(TOP_STAMPS)/corners.mk \
    $(TOP_FLOW)/pre_cts.tcl $(TOP_FLOW)/post_cts.tcl $(TOP_FLOW)/clock_measure.tcl $(TOP_FLOW)/clock_rc.tcl $(TOP_SDC)
	@echo "top-cts: clock trees and repair"
	$(call TOP_TIMED,cts) $(TOP_LATE_ORFS) do-cts
	$(call TOP_REPORT,4_cts)

# Global route and repair
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_STAMPS)/clock.mk $(TOP_STAMPS)/corners.mk
	@echo "top-grt: global route"
	$(call TOP_TIMED,grt) $(TOP_LATE_ORFS) do-grt
	$(call TOP_REPORT,5_1_grt)

# Detailed route and fill
$(TOP_RESULTS)/5_3_fillcell.odb: $(TOP_RESULTS)/5_1_grt.odb
	@echo "top-route: detailed route"
	$(call TOP_TIMED,route) $(TOP_LATE_ORFS) do-5_2_route do-5_3_fillcell do-5_route.sdc

# Routed ECO: slew, clock pin slew, setup and hold repair on the extracted
# wires, with only the changed nets routed again
# A routed database with nothing to repair passes through unchanged. Where
# the ECO's detailed route leaves violations, which fail its run, a second
# run on its database routes the nets in them again. In top run 013 the first
# run left one short on M2 between a new net and a held wire.
TOP_REPORTS := $(TOP_WORK)/reports/asap7/emt_top/base
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_FLOW)/routed_eco.tcl $(TOP_SDC)
	@echo "top-eco: routed ECO"
	rm -f $(TOP_REPORTS)/5_eco_drc.rpt $(TOP_RESULTS)/5_4_eco.odb
	$(call TOP_TIMED,eco) $(TOP_LATE_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/routed_eco.tcl \
	  RUN_LOG_NAME_STEM=5_4_routed_eco EMT_ECO_INPUT=5_3_fillcell.odb EMT_ECO_OUTPUT=5_4_eco.odb \
	  || test -s $(TOP_REPORTS)/5_eco_drc.rpt
	if test -s $(TOP_REPORTS)/5_eco_drc.rpt; then \
	  echo "top-eco: routing the nets of the ECO's violations again"; \
	  mv $(TOP_REPORTS)/5_eco_drc.rpt $(TOP_REPORTS)/5_4_eco_drc.rpt; \
	  $(call TOP_TIMED,eco_2) $(TOP_LATE_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/routed_eco.tcl \
	    RUN_LOG_NAME_STEM=5_5_routed_eco EMT_ECO_INPUT=5_4_eco.odb EMT_ECO_OUTPUT=5_route.odb \
	    EMT_ECO_DRC_INPUT=$(TOP_REPORTS)/5_4_eco_drc.rpt; \
	else \
	  cp $(TOP_RESULTS)/5_4_eco.odb $@; \
	fi

# Final database, parasitics and GDS with the tile's GDS merged in
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(TOP_STAMPS)/final.mk $(TOP_TILE_GDS) \
    $(TOP_FLOW)/final_report.tcl $(TOP_FLOW)/rename_nets.tcl
	@echo "top-final: final database and GDS"
	$(call TOP_TIMED,final) $(TOP_LATE_ORFS) do-finish
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/rename_nets.tcl RUN_LOG_NAME_STEM=6_rename_nets
	$(call TOP_TIMED,gds) $(TOP_LATE_ORFS) do-gds
	$(call TOP_REPORT,6_final)
	$(PYTHON_EXE) $(TOP_ROOT)/flow/tile/route_image.py $@ \
	  $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp $(TOP_WORK)/emt_top_route.png 1600

# Report a stage again, as in make top-report TOP_STAGE=4_cts
top-report:
	$(call TOP_REPORT,$(TOP_STAGE))

# Static drop on the top grid alone, with the planned currents
$(TOP_WORK)/ir/drop.txt: $(TOP_RESULTS)/2_floorplan.odb $(TOP_ROOT)/scripts/ir_estimate.tcl
	@echo "top-ir-estimate: solving both rails at 1.0 and 1.25 times"
	@mkdir -p $(TOP_WORK)/ir
	cd $(TOP_ROOT) && $(call TOP_TIMED,ir_estimate) $(TOP_GUI) scripts/ir_estimate.tcl \
	  > $(TOP_WORK)/ir/ir_estimate.log 2>&1
	@cat $@

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/objects $(TOP_WORK)/reports \
	  $(TOP_STAMPS) $(TOP_WORK)/ir
