# Release 1.1 functional ECO

ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ECO_FLOW := $(ECO_ROOT)/flow/eco
ECO_SRC := $(ECO_ROOT)/build/eco/src
ECO_WORK ?= $(ECO_ROOT)/build/emt_top_eco
ECO_SYNTH_RESULTS := $(ECO_WORK)/results/asap7/emt_top/base
ECO_RESULTS := $(ECO_WORK)/results/asap7/emt_top/eco
ECO_LOGS := $(ECO_WORK)/logs/asap7/emt_top/eco
ECO_THREADS ?= 8

# The copy holds the frozen RTL and bench with the patches applied
ECO_RTL_PATCHES := $(sort $(wildcard $(ECO_ROOT)/eco/*_rtl.patch))
ECO_BENCH_PATCHES := $(sort $(wildcard $(ECO_ROOT)/eco/*_bench.patch))
ECO_RTL := $(addprefix $(ECO_SRC)/,$(filter-out rtl/emt_tile%,$(shell python3 -c \
  "import json; print(' '.join(json.load(open('$(ECO_ROOT)/designs/emt_top.json'))['files']))")))

# The ECO's synthesis is the top's own, on the patched copy
ECO_SYNTH_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(ECO_WORK) NUM_CORES=$(ECO_THREADS) \
  'DONT_USE_CELLS=$(TOP_DONT_USE) SDF*' 'VERILOG_FILES=$(ECO_RTL)'
ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(ECO_WORK) FLOW_VARIANT=eco NUM_CORES=$(ECO_THREADS) \
  'DONT_USE_CELLS=$(TOP_HOLD_DONT_USE)'

.PHONY: eco-src eco-synth eco-cones eco eco-final eco-clean

eco-src: $(ECO_SRC)/rtl.stamp $(ECO_SRC)/tb.stamp
eco-synth: $(ECO_SYNTH_RESULTS)/1_2_yosys.v
eco-cones: $(ECO_WORK)/cones/cones.json
eco: $(ECO_RESULTS)/6_1_fill.odb
eco-final: $(ECO_RESULTS)/6_final.gds

# Copy the sources and apply the patches
# Each stamp holds the content of its inputs, so a new checkout with the
# same files keeps the copy, and a bench change leaves the RTL's copy and
# its synthesis alone.
ECO_COPY = mkdir -p $(ECO_SRC) && \
  cat $(wildcard $(ECO_ROOT)/$(1)/*.sv) $(2) | sha256sum > $@.$$$$.new && \
  if cmp -s $@.$$$$.new $@; then rm -f $@.$$$$.new; else \
    echo "eco-src: copying $(1)/ and applying $(notdir $(2))" && \
    rm -rf $(ECO_SRC)/$(1) && cp -r $(ECO_ROOT)/$(1) $(ECO_SRC)/ && \
    for p in $(2); do patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$p || exit 1; done && \
    mv $@.$$$$.new $@; fi
$(ECO_SRC)/rtl.stamp: FORCE
	@$(call ECO_COPY,rtl,$(ECO_RTL_PATCHES))
$(ECO_SRC)/tb.stamp: FORCE
	@$(call ECO_COPY,tb,$(ECO_BENCH_PATCHES))

# Synthesize the patched copy as the top is synthesized
$(ECO_SYNTH_RESULTS)/1_2_yosys.v: $(ECO_SRC)/rtl.stamp $(TOP_SDC) $(TOP_TILE_VIEWS) \
    $(TOP_STAMPS)/design.mk $(TOP_STAMPS)/macros.mk $(TOP_STAMPS)/synth.mk
	@echo "eco-synth: synthesising the patched emt_top"
	$(ECO_SYNTH_ORFS) clean_synth
	$(ECO_SYNTH_ORFS) synth

# Find the register inputs whose cones the patch changed
ECO_LIBERTY := $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_SS_*.lib*) \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_*.lib*)
$(ECO_WORK)/cones/cones.json: $(ECO_SYNTH_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.v $(ECO_FLOW)/cones.py
	@mkdir -p $(dir $@)
	python3 $(ECO_FLOW)/cones.py --old $(TOP_RESULTS)/1_2_yosys.v --new $(ECO_SYNTH_RESULTS)/1_2_yosys.v \
	  --lef $(TOP_TILE_ABSTRACT)/emt_tile.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef \
	  --liberty $(ECO_LIBERTY) --out $@ > $(dir $@)/cones.log
	@cat $(dir $@)/cones.log

# Bring the cones into release 1.0's final top, place, repair and route them
ECO_SCRIPTS := $(ECO_FLOW)/eco_procs.tcl
ECO_ENV = EMT_ECO_START=$(TOP_RESULTS)/6_final.odb EMT_ECO_START_SDC=$(TOP_RESULTS)/6_final.sdc \
  EMT_ECO_CONES=$(ECO_WORK)/cones/cones.json EMT_ECO_SDC=$(TOP_SDC)
$(ECO_RESULTS)/6_0_edit.odb: $(TOP_RESULTS)/6_final.odb $(ECO_WORK)/cones/cones.json \
    $(ECO_FLOW)/functional_eco.tcl $(ECO_SCRIPTS) $(TOP_SDC)
	@echo "eco: functional ECO on $(TOP_RESULTS)/6_final.odb"
	@mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	$(ECO_ENV) $(ECO_ORFS) run RUN_SCRIPT=$(ECO_FLOW)/functional_eco.tcl RUN_LOG_NAME_STEM=6_0_functional_eco
	@grep '^Functional ECO: \(PASS\|FAIL\)' $(ECO_LOGS)/6_0_functional_eco.log
	@grep -q '^Functional ECO: PASS' $(ECO_LOGS)/6_0_functional_eco.log

# Repair the new logic on its routed wires, and fill
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_0_edit.odb $(ECO_FLOW)/eco_repair.tcl $(ECO_SCRIPTS) $(TOP_SDC)
	@echo "eco: repair on the routed wires"
	$(ECO_ENV) $(ECO_ORFS) run RUN_SCRIPT=$(ECO_FLOW)/eco_repair.tcl RUN_LOG_NAME_STEM=6_0_eco_repair
	@grep '^Functional ECO: \(PASS\|FAIL\|routed\)' $(ECO_LOGS)/6_0_eco_repair.log
	@grep -q '^Functional ECO: \(PASS\|routed\)' $(ECO_LOGS)/6_0_eco_repair.log

# Final database, parasitics and GDS, as release 1.0's final stage
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb $(TOP_STAMPS)/final.mk $(TOP_TILE_GDS) \
    $(TOP_FLOW)/final_report.tcl $(TOP_FLOW)/rename_nets.tcl
	@echo "eco-final: final database and GDS"
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report
	$(ECO_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/rename_nets.tcl RUN_LOG_NAME_STEM=6_rename_nets
	$(ECO_ORFS) do-gds
	$(PYTHON_EXE) $(TOP_ROOT)/flow/tile/route_image.py $@ \
	  $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp $(ECO_WORK)/emt_top_eco_route.png 1600

# Write the frozen exceptions of the ECO's sign-off configuration
.PHONY: eco-frozen
eco-frozen: $(ECO_RESULTS)/6_0_edit.odb
	python3 $(ECO_FLOW)/frozen_toml.py --cones $(ECO_WORK)/cones/cones.json --swept $(ECO_RESULTS)/6_0_swept.txt \
	  --start build/emt_top/results/asap7/emt_top/base/6_final.odb --out $(ECO_ROOT)/signoff/emt_top_eco_frozen.toml

# Stand in for the registers that the sign-off's equiv leaves undecided
# The sign-off's SAT sweep leaves the ECC check bits' XOR trees undecided;
# scripts/eco_equiv_bdd.py proves exactly the points of its points.txt by
# BDD, and must fail on tests/cases/eco_equiv_swapped.txt, a wrong pairing.
ECO_EQUIV_POINTS ?= $(ECO_ROOT)/build/signoff/top-eco/equiv/points.txt
ECO_EQUIV_OUT ?= $(ECO_ROOT)/build/checks/eco-equiv
ECO_EQUIV = python3 $(ECO_ROOT)/scripts/eco_equiv_bdd.py --gold $(ECO_SYNTH_RESULTS)/1_2_yosys.v \
  --impl $(ECO_RESULTS)/6_final.v --lef $(TOP_TILE_ABSTRACT)/emt_tile.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef \
  --liberty '$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_SS_*.lib*' \
  '$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_*.lib*' \
  '$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_SS_*.lib*'
.PHONY: eco-equiv-own
eco-equiv-own:
	@mkdir -p $(ECO_EQUIV_OUT)
	$(ECO_EQUIV) --points $(ECO_EQUIV_POINTS) --out $(ECO_EQUIV_OUT)/points
	@echo "eco-equiv-own: a wrong pairing must fail"
	@if $(ECO_EQUIV) --points $(ECO_ROOT)/tests/cases/eco_equiv_swapped.txt --out $(ECO_EQUIV_OUT)/swapped \
	    > $(ECO_EQUIV_OUT)/swapped.log 2>&1; then \
	  echo "eco-equiv-own: FAIL: the wrong pairing passed"; exit 1; fi
	@grep -q '^eco equiv: FAIL: .* 2 differ' $(ECO_EQUIV_OUT)/swapped.log || \
	  { echo "eco-equiv-own: FAIL: the wrong pairing did not fail on its 2 differing D pins"; \
	    tail -3 $(ECO_EQUIV_OUT)/swapped.log; exit 1; }
	@echo "eco-equiv-own: PASS: the wrong pairing failed on its 2 differing D pins"

# The stand-in on its small case: a parity tree against a chain of another
# structure must pass, and the chain with one gate inverted must fail
ECO_EQUIV_CASE = python3 $(ECO_ROOT)/scripts/eco_equiv_bdd.py --gold $(ECO_ROOT)/tests/cases/eco_equiv/gold.v \
  --points $(ECO_ROOT)/tests/cases/eco_equiv/points.txt --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef \
  --liberty '$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_SS_*.lib*'
.PHONY: eco-equiv-cases
eco-equiv-cases:
	@mkdir -p $(ECO_ROOT)/build/checks/eco-equiv-cases
	$(ECO_EQUIV_CASE) --impl $(ECO_ROOT)/tests/cases/eco_equiv/impl.v --out $(ECO_ROOT)/build/checks/eco-equiv-cases/impl
	@if $(ECO_EQUIV_CASE) --impl $(ECO_ROOT)/tests/cases/eco_equiv/impl_bad.v \
	    --out $(ECO_ROOT)/build/checks/eco-equiv-cases/impl_bad > $(ECO_ROOT)/build/checks/eco-equiv-cases/impl_bad.log 2>&1 || \
	    ! grep -q '^eco equiv: FAIL: 2 of 3 points proved equal by BDD, 1 differ' $(ECO_ROOT)/build/checks/eco-equiv-cases/impl_bad.log; then \
	  echo "eco-equiv-cases: FAIL: the inverted chain was not found to differ in p_q/D alone"; \
	  cat $(ECO_ROOT)/build/checks/eco-equiv-cases/impl_bad.log; exit 1; fi
	@echo "eco-equiv-cases: PASS: the inverted chain differs in p_q/D alone"

# Formal proofs of the mutants listed as equivalent, and of two caught ones
# that must differ
# It reads the patched copy that make eco-src writes, and fails without one.
.PHONY: eco-mutant-proofs
eco-mutant-proofs:
	python3 $(ECO_ROOT)/scripts/eco_mutant_proofs.py
