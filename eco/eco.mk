# Functional changes on the routed layout

.PHONY: eco1 eco2 eco3 eco1-src eco2-src eco3-src eco1-synth eco2-synth eco3-synth eco1-early eco2-early eco3-early \
    eco1-equivalence eco2-equivalence eco3-equivalence eco1-checks eco2-checks eco3-checks eco2-unit

ECO1_DIR ?= build/eco1
ECO2_DIR ?= build/eco2
ECO3_DIR ?= build/eco3
ECO1_SRC ?= $(ECO1_DIR)/src
ECO2_SRC ?= $(ECO2_DIR)/src
ECO3_SRC ?= $(ECO3_DIR)/src
ECO_CELL_LIMIT = 250
ECO_VARIANT = eco
ECO_RESULTS = layout/results/sky130hd/$(DESIGN)/$(ECO_VARIANT)

ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk NUM_CORES=4 FLOW_VARIANT=$(ECO_VARIANT) \
    SRAM_LIB=$(SRAM_LIB) SRAM_LEF=$(SRAM_LEF) OPENROAD_EXE=$(ROUTER)

# One change: $(1) its folder, $(2) its patched copy, $(3) the results it starts from
define eco_run
	@echo "make: change in $(1) from $(3)"
	start=$$SECONDS; \
	test -s $(2)/rtl/files.f || { echo "make: $(2) holds no patched RTL"; exit 1; }; \
	test -s $(3)/6_final.odb || { echo "make: $(3)/6_final.odb is missing"; exit 1; }; \
	$(ECO_SYNTHESIS) $(2) $(1)/synth $(BUTTERFLIES); \
	rm -rf $(1)/layout; \
	mkdir -p $(1)/$(ECO_RESULTS); \
	for view in odb sdc def; do cp $(3)/6_final.$$view $(1)/$(ECO_RESULTS)/start.$$view; done; \
	$(ECO_FLOW) WORK_HOME=$(abspath $(1)/layout) run RUN_SCRIPT=$(CURDIR)/flow/eco_chains.tcl RUN_LOG_NAME_STEM=eco_chains \
	  ECO_START_ODB=$(abspath $(1)/$(ECO_RESULTS)/start.odb) ECO_CHAINS=$(abspath $(1)/layout/chains.txt) \
	  ECO_SPARES=$(abspath $(1)/layout/spares.txt); \
	$(ECO_FLOW) WORK_HOME=$(abspath $(1)/layout) run RUN_SCRIPT=$(CURDIR)/flow/eco_netlist.tcl RUN_LOG_NAME_STEM=eco_netlist \
	  ECO_NETLIST=$(abspath $(1)/synth/$(DESIGN).v) ECO_CHAINS=$(abspath $(1)/layout/chains.txt) \
	  ECO_SPARES=$(abspath $(1)/layout/spares.txt) \
	  ECO_SCAN_NETLIST=$(abspath $(1)/layout/scan.v); \
	$(ECO_FLOW) WORK_HOME=$(abspath $(1)/layout) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=eco \
	  ECO_SCAN_NETLIST=$(abspath $(1)/layout/scan.v) ECO_REPORT=$(abspath $(1)/eco_cells.txt) \
	  ECO_NAME=$(notdir $(1)) ECO_CELL_LIMIT=$(ECO_CELL_LIMIT); \
	test -s $(1)/$(ECO_RESULTS)/6_1_fill.odb || { echo "make: the change wrote no layout"; exit 1; }; \
	cp $(1)/$(ECO_RESULTS)/start.sdc $(1)/$(ECO_RESULTS)/6_1_fill.sdc; \
	cp $(1)/$(ECO_RESULTS)/start.sdc $(1)/$(ECO_RESULTS)/6_final.sdc; \
	$(ECO_FLOW) WORK_HOME=$(abspath $(1)/layout) do-6_report do-gds; \
	$(PYTHON_EXE) scripts/gds_pins.py $(1)/$(ECO_RESULTS)/6_final.gds; \
	for view in 6_final.def 6_final.odb 6_final.v 6_final.gds; do \
	  test -s $(1)/$(ECO_RESULTS)/$$view || { echo "make: $(1)/$(ECO_RESULTS)/$$view is missing"; exit 1; }; \
	done; \
	echo "make: change in $(1) took $$((SECONDS - start)) s"
endef

# Patched sources of each revision
eco1-src eco2-src eco3-src: eco%-src:
	eco/apply.sh eco$*

# Synthesis of each revision's patched RTL, which CI judges before any layout
eco1-synth eco2-synth eco3-synth: eco%-synth: eco%-src
	$(ECO_SYNTHESIS) $(ECO$*_SRC) $(ECO$*_DIR)/synth $(BUTTERFLIES)

# Sign-off's early check of each revision's constraints on its synthesized netlist
eco1-early eco2-early eco3-early: eco%-early: eco%-synth
	signoff run signoff/$(DESIGN)_eco$*.toml --early $(ECO$*_DIR)/synth/$(DESIGN).v

# Change 1 on the routed base, change 2 on change 1
eco1: eco1-src
	$(call eco_run,$(ECO1_DIR),$(ECO1_SRC),$(RESULTS))

eco2: eco2-src
	$(call eco_run,$(ECO2_DIR),$(ECO2_SRC),$(ECO1_DIR)/$(ECO_RESULTS))

# Change 3 in metal on change 2's routed layout
# The cone tool finds the changed register inputs from the two netlists. eco/change3/spares.py
# writes the change in spare kinds: selects and saturation terms whose outputs take over the input
# pins of the old rounding that read bits 8 to 2 of U, so that the old logic rounds the shifted
# value; it checks its old logic against change 2's final netlist and the whole for every U. The
# placement puts it on free spares against an estimate of each net's load, with spare buffers as
# repeaters, and proves the edited layout's changed register inputs equal to the patch. The changed nets are routed on met1 to
# met4, where the router may move other signal wires to make way; clock wires, every wire on met5
# and its vias, cells and fill cells stay. The held wires keep only their layer's spacing in the
# router's session, so the change stops first if a clock rule of the start asks for more.
CELL_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
ECO3_RESULTS = $(ECO3_DIR)/$(ECO_RESULTS)
ECO3_FLOW = $(ECO_FLOW) WORK_HOME=$(abspath $(ECO3_DIR)/layout)

eco3: eco3-src
	@echo "make: change in $(ECO3_DIR) from $(ECO2_DIR)/$(ECO_RESULTS)"
	start=$$SECONDS; \
	test -s $(ECO2_DIR)/$(ECO_RESULTS)/6_final.odb || { echo "make: $(ECO2_DIR)/$(ECO_RESULTS)/6_final.odb is missing"; exit 1; }; \
	test -s $(ECO2_DIR)/synth/$(DESIGN).v || { echo "make: $(ECO2_DIR)/synth/$(DESIGN).v is missing"; exit 1; }; \
	$(ECO_SYNTHESIS) $(ECO3_SRC) $(ECO3_DIR)/synth $(BUTTERFLIES); \
	rm -rf $(ECO3_DIR)/layout $(ECO3_DIR)/patch; \
	mkdir -p $(ECO3_RESULTS) $(ECO3_DIR)/patch; \
	for view in odb sdc def; do cp $(ECO2_DIR)/$(ECO_RESULTS)/6_final.$$view $(ECO3_RESULTS)/start.$$view; done; \
	$(ECO_NDR) $(ECO3_RESULTS)/start.def; \
	$(ECO3_FLOW) run RUN_SCRIPT=$(ECO_SPARE_SCRIPT) RUN_LOG_NAME_STEM=eco_layout ECO_STEP=layout \
	  ECO_LAYOUT=$(abspath $(ECO3_DIR)/patch/layout.txt); \
	$(ECO_CONE) --no-reuse --liberty $(CELL_LIB) --liberty $(SRAM_LIB) --before $(ECO2_DIR)/synth/$(DESIGN).v \
	  --after $(ECO3_DIR)/synth/$(DESIGN).v --layout $(ECO3_DIR)/patch/layout.txt \
	  --patch $(ECO3_DIR)/patch/patch.v --points $(ECO3_DIR)/patch/points.txt; \
	python3 eco/change3/spares.py --liberty $(CELL_LIB) --cone eco/change3/old_cone.txt \
	  --start-netlist $(ECO2_DIR)/$(ECO_RESULTS)/6_final.v --netlist $(ECO3_DIR)/patch/spares.v \
	  --taps $(ECO3_DIR)/patch/taps.txt; \
	excluded=$(ECO3_DIR)/patch/no_access.txt; \
	: > $$excluded; \
	for attempt in 1 2 3 4; do \
	  echo "make: change 3, attempt $$attempt with $$(wc -l < $$excluded) spares left out"; \
	  $(ECO_SPARE_MAP) --liberty $(CELL_LIB) --patch $(ECO3_DIR)/patch/patch.v --points $(ECO3_DIR)/patch/points.txt \
	    --layout $(ECO3_DIR)/patch/layout.txt --start-def $(ECO3_RESULTS)/start.def --exclude $$excluded \
	    --work $(ECO3_DIR)/patch --plan $(ECO3_DIR)/patch/plan.txt --mapped $(ECO3_DIR)/patch/spares.v \
	    --taps $(ECO3_DIR)/patch/taps.txt --start-netlist $(ECO2_DIR)/$(ECO_RESULTS)/6_final.v \
	    --start-spef $(ECO2_DIR)/$(ECO_RESULTS)/6_final.spef --select-copy; \
	  $(ECO3_FLOW) run RUN_SCRIPT=$(ECO_SPARE_SCRIPT) RUN_LOG_NAME_STEM=eco_spares ECO_STEP=apply \
	    ECO_PLAN=$(abspath $(ECO3_DIR)/patch/plan.txt) ECO_CHANGED_NETS=$(abspath $(ECO3_DIR)/patch/changed_nets.txt) \
	    ECO_EDITED_ODB=$(abspath $(ECO3_DIR)/patch/edited.odb) ECO_EDITED_DEF=$(abspath $(ECO3_DIR)/patch/edited.def); \
	  $(ECO_HELD) $(ECO3_RESULTS)/start.def $(ECO3_DIR)/patch/changed_nets.txt; \
	  if $(ECO3_FLOW) run RUN_SCRIPT=$(ECO_METAL_ROUTE) RUN_LOG_NAME_STEM=eco_route \
	    ECO_EDITED_DEF=$(abspath $(ECO3_DIR)/patch/edited.def) ECO_CHANGED_NETS=$(abspath $(ECO3_DIR)/patch/changed_nets.txt) \
	    ECO_ROUTED_DEF=$(abspath $(ECO3_DIR)/patch/routed.def) ECO_START_DEF=$(abspath $(ECO3_RESULTS)/start.def); then \
	    break; \
	  fi; \
	  { grep -E 'No access point for|walled in' $(ECO3_DIR)/layout/logs/sky130hd/$(DESIGN)/$(ECO_VARIANT)/eco_route.log \
	    || true; } | grep -o 'spare_[A-Za-z0-9_]*' | sort -u > $$excluded.new; \
	  if ! sort -u $$excluded $$excluded.new | cmp -s - <(sort -u $$excluded); then \
	    sort -u $$excluded $$excluded.new -o $$excluded; \
	  else \
	    echo "make: routing change 3 failed, and not for want of access to a spare's pins"; exit 1; \
	  fi; \
	done; \
	test -s $(ECO3_RESULTS)/6_1_fill.odb || { echo "make: the change wrote no layout"; exit 1; }; \
	cp $(ECO3_RESULTS)/start.sdc $(ECO3_RESULTS)/6_1_fill.sdc; \
	cp $(ECO3_RESULTS)/start.sdc $(ECO3_RESULTS)/6_final.sdc; \
	$(ECO3_FLOW) do-6_report do-gds; \
	$(PYTHON_EXE) scripts/gds_pins.py $(ECO3_RESULTS)/6_final.gds; \
	for view in 6_final.def 6_final.odb 6_final.v 6_final.gds; do \
	  test -s $(ECO3_RESULTS)/$$view || { echo "make: $(ECO3_RESULTS)/$$view is missing"; exit 1; }; \
	done; \
	echo "make: change in $(ECO3_DIR) took $$((SECONDS - start)) s"

# Equivalence of each changed netlist with its patched RTL
eco1-equivalence:
	$(EQUIVALENCE_ECO) $(ECO1_DIR)/$(ECO_RESULTS)/6_final.v $(ECO1_DIR)/synth/stages $(BUTTERFLIES) \
	  $(ECO1_DIR)/equivalence $(ECO1_SRC)

eco2-equivalence:
	$(EQUIVALENCE_ECO) $(ECO2_DIR)/$(ECO_RESULTS)/6_final.v $(ECO2_DIR)/synth/stages $(BUTTERFLIES) \
	  $(ECO2_DIR)/equivalence $(ECO2_SRC)

eco3-equivalence:
	$(EQUIVALENCE_ECO) $(ECO3_DIR)/$(ECO_RESULTS)/6_final.v $(ECO3_DIR)/synth/stages $(BUTTERFLIES) \
	  $(ECO3_DIR)/equivalence $(ECO3_SRC)

# Unit bench of change 2's error-rise flag on the revision's patched sources, which places a
# clearing write and a rising symbol end in one cycle, as the ports cannot
eco2-unit: eco2-src
	bash $(ECO2_SRC)/tests/unit/run_err_rise.sh

# Own checks of each revision, each run even when one before it fails: four-state after reset,
# scan flush, clock arrival and skew
eco1-checks eco2-checks eco3-checks: eco%-checks:
	status=0; \
	tests/xstate/run.sh build/eco$*/synth/$(DESIGN).v || status=1; \
	tests/scan/run.sh build/eco$*/$(ECO_RESULTS)/6_final.v || status=1; \
	CLOCK_LAYOUT=$(abspath build/eco$*/$(ECO_RESULTS)/6_final.odb) \
	  CLOCK_SDC=$(abspath build/eco$*/$(ECO_RESULTS)/6_final.sdc) \
	  CLOCK_SPEF=$(abspath build/eco$*/$(ECO_RESULTS)/6_final.spef) \
	  $(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=check_clocks_eco$* || status=1; \
	exit $$status
