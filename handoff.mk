# Hand-off views

# Include this file after the Makefile's own variables, because the rules below expand RESULTS,
# SRAM_LIB and DESIGN as they are read.

HANDOFF_DIR = build/handoff
HANDOFF_LEVELS ?= demod demod_eco2 demod_eco3
HANDOFF_CORNERS = ss tt ff
HANDOFF_SRAM_LIB ?= $(SRAM_LIB)

# Final layout of each level
demod_FINAL_DIR ?= $(RESULTS)
demod_eco2_FINAL_DIR ?= build/eco2/layout/results/sky130hd/$(DESIGN)/eco
demod_eco3_FINAL_DIR ?= build/eco3/layout/results/sky130hd/$(DESIGN)/eco

# Cell views and extraction rules of each corner
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
RC_RULES_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
ss_CELL_LIB = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
tt_CELL_LIB = $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
ff_CELL_LIB = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
ss_RC_RULES = $(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre
tt_RC_RULES = $(RC_RULES_DIR)/rules.openrcx.sky130A.nom.calibre
ff_RC_RULES = $(RC_RULES_DIR)/rules.openrcx.sky130A.min.calibre

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_LEVELS)) $(addprefix handoff-outline-,$(HANDOFF_LEVELS))

handoff: $(addprefix handoff-,$(HANDOFF_LEVELS))

# Functional constraints for the timing models
# The models are written without the port drivers, which they would count into every arc.
$(HANDOFF_DIR)/model/func.sdc: constraints/func.sdc scripts/model_sdc.sh
	scripts/model_sdc.sh $< $@

# Timing model and parasitics of one level at one corner
define handoff_corner
$(2)/$(DESIGN)_$(3).spef $(2)/$(DESIGN)_func_$(3).lib &: $(HANDOFF_DIR)/stamps/$(1).sum $(HANDOFF_DIR)/model/func.sdc
	@echo "make: $(1) parasitics and timing model at $(3)"
	mkdir -p $(2)/logs
	CELL_LIB=$($(3)_CELL_LIB) SRAM_LIB=$(HANDOFF_SRAM_LIB) ODB_FILE=$$($(1)_ODB) RC_RULES=$($(3)_RC_RULES) \
	  MODEL_SDC=$(HANDOFF_DIR)/model/func.sdc SPEF_FILE=$(2)/$(DESIGN)_$(3).spef \
	  LIB_FILE=$(2)/$(DESIGN)_func_$(3).lib LIBRARY_NAME=$(DESIGN)_func_$(3) \
	  $(ROUTER_BATCH) scripts/handoff_corner.tcl 2>&1 | tee $(2)/logs/corner_$(3).log
endef

# Views of one level, from its final database, DEF, GDS and netlist
define handoff_level
$(1)_ODB ?= $$($(1)_FINAL_DIR)/6_final.odb
$(1)_DEF ?= $$($(1)_FINAL_DIR)/6_final.def
$(1)_GDS ?= $$($(1)_FINAL_DIR)/6_final.gds
$(1)_NETLIST ?= $$($(1)_FINAL_DIR)/6_final.v
$(1)_VIEWS = $(2)/$(DESIGN).gds $(2)/$(DESIGN).lef $(2)/$(DESIGN).v $(2)/$(DESIGN)_supply.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(2)/$(DESIGN)_func_$(corner).lib $(2)/$(DESIGN)_$(corner).spef) \
    $(2)/$(DESIGN)_func.sdc $(2)/$(DESIGN)_shift.sdc

# Sum the final layout, so that the views follow its content
$(HANDOFF_DIR)/stamps/$(1).sum: $$($(1)_ODB) $$($(1)_GDS) FORCE
	@for file in $$($(1)_ODB) $$($(1)_DEF) $$($(1)_GDS) $$($(1)_NETLIST); do \
	  test -s $$$$file || { echo "make: $$$$file is missing"; exit 1; }; \
	done
	@scripts/stamp.sh $$@ $$($(1)_ODB) $$($(1)_DEF) $$($(1)_GDS) $$($(1)_NETLIST) $(HANDOFF_SRAM_LIB) \
	  scripts/handoff_layout.tcl scripts/handoff_corner.tcl

# Copy the layout and the netlist as built
$(2)/$(DESIGN).gds: $(HANDOFF_DIR)/stamps/$(1).sum
	mkdir -p $(2)
	cp $$($(1)_GDS) $$@

$(2)/$(DESIGN).v: $(HANDOFF_DIR)/stamps/$(1).sum
	mkdir -p $(2)
	cp $$($(1)_NETLIST) $$@

# Write the abstract and the netlist with supply pins
$(2)/$(DESIGN).lef $(2)/$(DESIGN)_supply.v &: $(HANDOFF_DIR)/stamps/$(1).sum
	mkdir -p $(2)/logs
	ODB_FILE=$$($(1)_ODB) LEF_FILE=$(2)/$(DESIGN).lef SUPPLY_NETLIST_FILE=$(2)/$(DESIGN)_supply.v \
	  $(ROUTER_BATCH) scripts/handoff_layout.tcl 2>&1 | tee $(2)/logs/layout.log

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(1),$(2),$(corner))))

# Constraints of each mode as signed off
$(2)/$(DESIGN)_%.sdc: constraints/%.sdc
	mkdir -p $(2)
	cp $$< $$@

# Print the outline and the pins, the figures that the integration notes quote
$(2)/outline.txt: $(HANDOFF_DIR)/stamps/$(1).sum scripts/handoff_outline.tcl
	mkdir -p $(2)/logs
	ODB_FILE=$$($(1)_ODB) $(ROUTER_BATCH) scripts/handoff_outline.tcl 2>&1 | tee $(2)/logs/outline.log
	grep '^outline:' $(2)/logs/outline.log > $$@

handoff-outline-$(1): $(2)/outline.txt
	@cat $$<

# Check the views against each other, the netlist and the DEF
$(2)/check.log: $$($(1)_VIEWS) scripts/check_handoff.py
	$(PYTHON_EXE) scripts/check_handoff.py $(2) --def $$($(1)_DEF) --cell-lib $(tt_CELL_LIB) \
	  --sram-lib $(HANDOFF_SRAM_LIB) 2>&1 | tee $$@.new
	mv $$@.new $$@

handoff-$(1): $(2)/check.log $(2)/outline.txt
	@echo "make: hand-off views of $(1) in $(2)"
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level),$(HANDOFF_DIR)/$(level))))
