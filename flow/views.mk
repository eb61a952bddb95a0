# Hand-off views of both levels

VIEWS := $(TOP_ROOT)/build/views
VIEWS_TOP_RESULTS := $(TOP_RESULTS)
VIEWS_THREADS := 4
VIEWS_SCRIPTS := $(TOP_ROOT)/flow/views
VIEWS_CORNERS := ss tt ff
VIEWS_MODES := func shift
GRID_OUT := $(TOP_ROOT)/build/grid

# Every file of one level's hand-off
VIEWS_FILES = $(addprefix $(VIEWS)/$(1)/$(1),.gds .lef .v \
  $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),_$(mode).sdc))

# Sessions run in each level's flow settings, logged under the views
VIEWS_TILE_ORFS = $(TILE_ORFS) NUM_CORES=$(VIEWS_THREADS) LOG_DIR=$(VIEWS)/logs/emt_tile
VIEWS_TOP_ORFS = $(TOP_ORFS) NUM_CORES=$(VIEWS_THREADS) LOG_DIR=$(VIEWS)/logs/emt_top

.PHONY: views grid-report
views: $(VIEWS)/MANIFEST.txt

$(VIEWS)/MANIFEST.txt: $(call VIEWS_FILES,emt_tile) $(call VIEWS_FILES,emt_top) $(VIEWS_SCRIPTS)/manifest.tcl
	tclsh $(VIEWS_SCRIPTS)/manifest.tcl $(VIEWS) $@

# Stage tile
# The LEF and the Liberty views are the ones the top is built with.
$(VIEWS)/emt_tile/emt_tile.gds: $(TILE_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS)/emt_tile/emt_tile.v: $(TILE_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $(TILE_RESULTS)/6_final.v $@
$(VIEWS)/emt_tile/emt_tile.lef: $(TILE_ABSTRACT)/emt_tile.lef
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS)/emt_tile/emt_tile_%.lib: $(TILE_ABSTRACT)/emt_tile_%.lib
	@mkdir -p $(@D)
	cp $< $@
$(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/emt_tile/emt_tile_$(corner).spef) &: \
    $(TILE_RESULTS)/6_final.gds $(VIEWS_SCRIPTS)/parasitics.tcl
	@mkdir -p $(VIEWS)/emt_tile $(VIEWS)/logs/emt_tile
	EMT_VIEW_ODB=$(TILE_RESULTS)/6_final.odb \
	  EMT_VIEW_OUT="$(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/emt_tile/emt_tile_$(corner).spef)" \
	  $(VIEWS_TILE_ORFS) run RUN_SCRIPT=$(VIEWS_SCRIPTS)/parasitics.tcl RUN_LOG_NAME_STEM=spef
$(VIEWS)/emt_tile/emt_tile_%.sdc: $(TILE_RESULTS)/6_final.gds $(VIEWS)/emt_tile/emt_tile_ss.spef $(TILE_SDC) \
    $(VIEWS_SCRIPTS)/timing.tcl
	EMT_VIEW=sdc EMT_VIEW_MODE=$* EMT_VIEW_ODB=$(TILE_RESULTS)/6_final.odb \
	  EMT_VIEW_SPEF=$(VIEWS)/emt_tile/emt_tile_ss.spef EMT_VIEW_SDC=$(TILE_SDC) EMT_VIEW_OUT=$@ \
	  $(VIEWS_TILE_ORFS) run RUN_SCRIPT=$(VIEWS_SCRIPTS)/timing.tcl RUN_LOG_NAME_STEM=sdc_$*

# Top level
# The Liberty views read the tile's view of the same corner.
$(VIEWS)/emt_top/emt_top.gds: $(VIEWS_TOP_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS)/emt_top/emt_top.v: $(VIEWS_TOP_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $(VIEWS_TOP_RESULTS)/6_final.v $@
$(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/emt_top/emt_top_$(corner).spef) &: \
    $(VIEWS_TOP_RESULTS)/6_final.gds $(VIEWS_SCRIPTS)/parasitics.tcl
	@mkdir -p $(VIEWS)/emt_top $(VIEWS)/logs/emt_top
	EMT_VIEW_ODB=$(VIEWS_TOP_RESULTS)/6_final.odb \
	  EMT_VIEW_OUT="$(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/emt_top/emt_top_$(corner).spef)" \
	  $(VIEWS_TOP_ORFS) run RUN_SCRIPT=$(VIEWS_SCRIPTS)/parasitics.tcl RUN_LOG_NAME_STEM=spef
$(VIEWS)/emt_top/emt_top.lef: $(VIEWS_TOP_RESULTS)/6_final.gds $(VIEWS_SCRIPTS)/timing.tcl
	@mkdir -p $(@D) $(VIEWS)/logs/emt_top
	EMT_VIEW=lef EMT_VIEW_ODB=$(VIEWS_TOP_RESULTS)/6_final.odb EMT_VIEW_OUT=$@ \
	  $(VIEWS_TOP_ORFS) run RUN_SCRIPT=$(VIEWS_SCRIPTS)/timing.tcl RUN_LOG_NAME_STEM=lef
$(VIEWS)/emt_top/emt_top_%.lib: $(VIEWS_TOP_RESULTS)/6_final.gds $(VIEWS)/emt_top/emt_top_ss.spef $(TOP_SDC) \
    $(TILE_ABSTRACT)/emt_tile_%.lib $(VIEWS_SCRIPTS)/timing.tcl
	EMT_VIEW=lib EMT_VIEW_CORNER=$* EMT_VIEW_MODE=flow EMT_VIEW_ODB=$(VIEWS_TOP_RESULTS)/6_final.odb \
	  EMT_VIEW_SPEF=$(VIEWS)/emt_top/emt_top_ss.spef EMT_VIEW_SDC=$(TOP_SDC) EMT_VIEW_OUT=$@ \
	  $(VIEWS_TOP_ORFS) run RUN_SCRIPT=$(VIEWS_SCRIPTS)/timing.tcl RUN_LOG_NAME_STEM=lib_$*
$(VIEWS)/emt_top/emt_top_%.sdc: $(VIEWS_TOP_RESULTS)/6_final.gds $(VIEWS)/emt_top/emt_top_ss.spef \
    $(TOP_ROOT)/flow/constraints/emt_top_%.sdc $(VIEWS_SCRIPTS)/timing.tcl
	EMT_VIEW=sdc EMT_VIEW_MODE=$* EMT_VIEW_ODB=$(VIEWS_TOP_RESULTS)/6_final.odb \
	  EMT_VIEW_SPEF=$(VIEWS)/emt_top/emt_top_ss.spef EMT_VIEW_SDC=$(TOP_ROOT)/flow/constraints/emt_top_$*.sdc \
	  EMT_VIEW_OUT=$@ $(VIEWS_TOP_ORFS) run RUN_SCRIPT=$(VIEWS_SCRIPTS)/timing.tcl RUN_LOG_NAME_STEM=sdc_$*

# Power grid of both final databases as built
grid-report: $(TILE_RESULTS)/6_final.gds $(VIEWS_TOP_RESULTS)/6_final.gds
	@mkdir -p $(GRID_OUT)
	GRID_ODB=$(TILE_RESULTS)/6_final.odb GRID_OUT=$(GRID_OUT)/emt_tile.rst \
	  openroad -exit -no_splash -threads 2 $(TOP_ROOT)/scripts/grid_report.tcl
	GRID_ODB=$(VIEWS_TOP_RESULTS)/6_final.odb GRID_OUT=$(GRID_OUT)/emt_top.rst \
	  GRID_BUMPS=$(TOP_FLOW)/bumps.tcl GRID_SOURCES=$(TOP_ROOT)/signoff/emt_top.toml \
	  openroad -exit -no_splash -threads 2 $(TOP_ROOT)/scripts/grid_report.tcl
