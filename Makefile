# Build of demod

include tools/tools.mk

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec

DESIGN = demod
BUTTERFLIES ?= 2
SYNTH_DIR = build/synth
FLOW_DIR = build/flow
STAMP_DIR = $(FLOW_DIR)/stamps
MACRO_DIR = $(FLOW_DIR)/macros
RESULTS = $(FLOW_DIR)/results/sky130hd/$(DESIGN)/base
SIGNOFF = signoff run signoff/$(DESIGN).toml

RTL_FILES = $(shell grep -Ev '^[[:space:]]*(\#|//|$$)' rtl/files.f)
LAYOUT_FILES = $(sort $(shell find flow -type f ! -name "eco*")) constraints/func.sdc scripts/flow_sdc.sh tools/tools.mk tools/routed_repair.tcl tools/slew_split.tcl tools/pin_vias.tcl

# Run-time SRAM views for the flow
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIB = $(abspath $(MACRO_DIR)/$(SRAM).lib)
SRAM_LEF = $(abspath $(MACRO_DIR)/$(SRAM).lef)

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(FLOW_DIR)) NUM_CORES=4 \
    SRAM_LIB=$(SRAM_LIB) SRAM_LEF=$(SRAM_LEF) $(FLOW_TOOLS)

.PHONY: all synth place route gds final signoff equivalence early ci ci-flow clean FORCE
.PHONY: check-place check-floorplan check-regions check-channels check-clocks clock-tree picture routed-picture xstate scan-check \
    scan-en-timing
.DELETE_ON_ERROR:

all: place

# Synthesis
synth: $(SYNTH_DIR)/$(DESIGN).v

$(SYNTH_DIR)/synth.sum: FORCE
	@scripts/stamp.sh $@ BUTTERFLIES=$(BUTTERFLIES) rtl/files.f $(RTL_FILES) tools/synth.tcl constraints/func.sdc

$(SYNTH_DIR)/$(DESIGN).v: $(SYNTH_DIR)/synth.sum
	@echo "make: synthesis with BUTTERFLIES=$(BUTTERFLIES)"
	rm -rf $(SYNTH_DIR)/stages
	start=$$SECONDS; \
	$(SYNTHESIS) $(BUTTERFLIES) $(SYNTH_DIR) 2>&1 | tee $(SYNTH_DIR)/synth.log; \
	echo "make: synthesis took $$((SECONDS - start)) s" | tee -a $(SYNTH_DIR)/synth.log
	scripts/cells_by_unit.py $@ $(SYNTH_DIR)/cells_by_unit_summary.txt

# SRAM views
$(STAMP_DIR)/macros.sum: FORCE
	@scripts/stamp.sh $@ scripts/macro_views.py

$(SRAM_LIB) $(SRAM_LEF) &: $(STAMP_DIR)/macros.sum
	scripts/macro_views.py $(MACRO_DIR)

# Flow constraints, with scan_en free for hold repair of the shift paths
$(FLOW_DIR)/flow.sdc: constraints/func.sdc scripts/flow_sdc.sh
	scripts/flow_sdc.sh $< $@

# Flow stages
# A stage runs again only when the content of its starting result, the layout scripts or the
# constraints change. The flow's own dates are not consulted: only its do- targets are called.
define flow_stage
$(STAMP_DIR)/$(1).sum: $(2) FORCE
	@scripts/stamp.sh $$@ $(2) $$(LAYOUT_FILES)

$(RESULTS)/$(1).odb: $(STAMP_DIR)/$(1).sum
	@echo "make: flow stage $(1)"
	$$(FLOW) $(3)
endef

$(eval $(call flow_stage,1_synth,$(SYNTH_DIR)/$(DESIGN).v $(SRAM_LIB) $(SRAM_LEF) $(FLOW_DIR)/flow.sdc,$(FLOW_SYNTH_STEPS)))
$(eval $(call flow_stage,2_floorplan,$(RESULTS)/1_synth.odb,do-floorplan))
$(eval $(call flow_stage,3_1_place_gp_skip_io,$(RESULTS)/2_floorplan.odb,do-3_1_place_gp_skip_io))
$(eval $(call flow_stage,3_2_place_iop,$(RESULTS)/3_1_place_gp_skip_io.odb,do-3_2_place_iop))
$(eval $(call flow_stage,3_3_place_gp,$(RESULTS)/3_2_place_iop.odb,do-3_3_place_gp))
$(eval $(call flow_stage,3_place,$(RESULTS)/3_3_place_gp.odb,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc))
$(eval $(call flow_stage,4_cts,$(RESULTS)/3_place.odb,do-cts))
$(eval $(call flow_stage,5_route,$(RESULTS)/4_cts.odb,do-route))
$(eval $(call flow_stage,6_final,$(RESULTS)/5_route.odb,do-finish))

# Global placement, its check and its views
place: check-place $(FLOW_DIR)/$(DESIGN)_placed.def $(FLOW_DIR)/$(DESIGN)_placed.v

check-place: $(RESULTS)/3_3_place_gp.odb
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_place.tcl RUN_LOG_NAME_STEM=check_place

$(FLOW_DIR)/$(DESIGN)_placed.def: $(RESULTS)/3_3_place_gp.odb
	ODB_FILE=$< DEF_FILE=$@ $(WRITE_DEF)

$(FLOW_DIR)/$(DESIGN)_placed.v: $(RESULTS)/3_3_place_gp.odb
	ODB_FILE=$< VERILOG_FILE=$@ $(WRITE_NETLIST)

# Later stages
route: check-route

# Hold the global route's overflow under 1,000 gcell edges short of free tracks, about three times
# the 272 as built
ROUTE_SHORT_LIMIT = 1000
check-route: $(RESULTS)/5_route.odb
	$(PYTHON_EXE) scripts/check_route_overflow.py $(FLOW_DIR)/logs/sky130hd/$(DESIGN)/base/5_1_grt.log $(ROUTE_SHORT_LIMIT)

# The flow streams pin shapes on datatype 16 alone, so they are copied to the drawing datatype
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb scripts/gds_pins.py
	$(FLOW) do-gds
	$(PYTHON_EXE) scripts/gds_pins.py $@

gds: $(RESULTS)/6_final.gds

# Views that the sign-off configuration names
final: check-route $(RESULTS)/6_final.gds
	@for view in 6_final.def 6_final.odb 6_final.v 6_final.gds; do \
	  test -s $(RESULTS)/$$view || { echo "make: $(RESULTS)/$$view is missing"; exit 1; }; \
	  echo "make: $(RESULTS)/$$view"; \
	done

# Whole sign-off of the base and of the three revisions, then the own checks of each
# Every level is signed off and checked even when an earlier one fails, change 3 included, whose
# layout in metal alone misses the slew limit; make fails at the end.
signoff: final
	$(MAKE) eco1 eco2 eco1-equivalence eco2-equivalence
	status=0; \
	$(MAKE) eco3 eco3-equivalence || status=1; \
	$(SIGNOFF) --out build/signoff/demod || status=1; \
	signoff run signoff/demod_eco1.toml --out build/signoff/demod_eco1 || status=1; \
	signoff run signoff/demod_eco2.toml --out build/signoff/demod_eco2 || status=1; \
	signoff run signoff/demod_eco3.toml --out build/signoff/demod_eco3 || status=1; \
	$(MAKE) power-report || status=1; \
	$(MAKE) -k check-floorplan check-channels check-regions check-clocks xstate scan-check scan-en-timing || status=1; \
	$(MAKE) eco1-checks || status=1; \
	$(MAKE) eco2-checks || status=1; \
	$(MAKE) eco3-checks || status=1; \
	$(MAKE) eco2-unit || status=1; \
	exit $$status

# Floorplan checks in the flow's environment
check-channels: $(RESULTS)/2_floorplan.odb
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/macro_channels.tcl RUN_LOG_NAME_STEM=check_channels

check-regions: $(RESULTS)/3_3_place_gp.odb
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/region_density.tcl RUN_LOG_NAME_STEM=check_regions

# Clock arrival and skew on the routed design, at every corner, against the budget of the
# specification's Clocking section: register skew, latest register arrival at ss, macro pin offset
export CLOCK_BUDGET = clk 0.25 3.0 0.25
check-clocks: $(RESULTS)/6_final.odb
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=check_clocks

check-floorplan: $(RESULTS)/3_place.odb
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# Structure of the clk tree and its power by part, from the routed layout and sign-off's power
CLOCK_TREE_DIR = build/clock
clock-tree: $(RESULTS)/6_final.odb
	mkdir -p $(CLOCK_TREE_DIR)
	CLOCK_TREE_TSV=$(abspath $(CLOCK_TREE_DIR)/tree.tsv) $(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/clock_tree.tcl \
	  RUN_LOG_NAME_STEM=clock_tree
	$(PYTHON_EXE) scripts/clock_tree.py --tree $(CLOCK_TREE_DIR)/tree.tsv \
	  --power $(POWER_SIGNOFF_DIR)/power/instances.tsv --out $(CLOCK_TREE_DIR)/tree.txt

# Placement picture, drawn by the open viewer from the DEF of the placement stage
picture: $(RESULTS)/3_place.odb
	QT_QPA_PLATFORM=offscreen $(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/layout_picture.tcl \
	  RUN_LOG_NAME_STEM=picture OPENROAD_EXE=$(shell command -v openroad)

routed-picture: $(RESULTS)/6_final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(RESULTS)/6_final.def) PICTURE_WIRES=1 \
	  PICTURE_PNG=$(abspath $(FLOW_DIR)/demod_routed.png) PICTURE_WIDTH=1000 \
	  $(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/layout_picture.tcl \
	  RUN_LOG_NAME_STEM=routed_picture OPENROAD_EXE=$(shell command -v openroad)

# Checks of the placed design
equivalence: $(FLOW_DIR)/$(DESIGN)_placed.v
	$(EQUIVALENCE) $< $(SYNTH_DIR)/stages $(BUTTERFLIES) $(FLOW_DIR)/equivalence

early: $(FLOW_DIR)/$(DESIGN)_placed.def
	$(SIGNOFF) --early $< --out build/signoff/early

# Own simulations: no unknown control output after reset, and a flush of every scan chain
xstate: $(SYNTH_DIR)/$(DESIGN).v
	tests/xstate/run.sh

scan-check: $(RESULTS)/6_final.odb
	tests/scan/run.sh

# Timing of scan_en in the sign-off modes on the placed design: every end point that it reaches has
# a setup and a hold path in some mode
SCAN_EN_MODES = func shift
SCAN_EN_DIR = build/scan_en
scan-en-timing: $(RESULTS)/3_3_place_gp.odb
	mkdir -p $(SCAN_EN_DIR)
	for mode in $(SCAN_EN_MODES); do \
	  SCAN_EN_SDC=$(CURDIR)/constraints/$$mode.sdc SCAN_EN_OUT=$(abspath $(SCAN_EN_DIR))/$$mode.tsv \
	    $(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/scan_en_timing.tcl RUN_LOG_NAME_STEM=scan_en_$$mode; \
	done
	python3 scripts/scan_en_timing.py $(foreach mode,$(SCAN_EN_MODES),$(mode)=$(SCAN_EN_DIR)/$(mode).tsv)

# Continuous integration: bench, mutants, unit benches, model checks, the exhaustive check of change
# 3's patch in spare kinds, then the flow through placement
ci:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/ci
	$(MAKE) eco2-src eco3-src
	signoff run signoff/demod_eco2.toml --only lock,design,bench --out build/signoff/ci_eco2
	signoff run signoff/demod_eco3.toml --only lock,design,bench --out build/signoff/ci_eco3
	bash $(ECO2_SRC)/tests/unit/run_err_rise.sh
	$(MAKE) eco1-early eco2-early eco3-early
	tests/run_unit.sh
	python3 model/check_model.py
	mkdir -p build/ci/change3
	python3 eco/change3/spares.py --liberty $(CELL_LIB) --cone eco/change3/old_cone.txt \
	  --netlist build/ci/change3/spares.v --taps build/ci/change3/taps.txt
	$(MAKE) ci-flow

ci-flow: place check-floorplan check-regions check-channels scan-en-timing early equivalence

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)

FORCE:
include handoff.mk
include power.mk
include eco/eco.mk
