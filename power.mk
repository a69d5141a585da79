# Power report of a signed-off layout

POWER_SIGNOFF_DIR ?= build/signoff/$(DESIGN)
POWER_RESULTS ?= $(RESULTS)
POWER_LIMITS ?= signoff/$(DESIGN).limits.toml
POWER_CELL_LIB ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
POWER_SRAM_LIB ?= $(SRAM_LIB)
POWER_DIR = build/power

# Stage databases in flow order, the synthesized netlist first
POWER_STAGES = 1_synth 2_floorplan 3_3_place_gp 3_4_place_resized 3_place 4_cts 5_1_grt 5_2_route 5_route 6_final
POWER_STAGE_LISTS = $(POWER_STAGES:%=$(POWER_DIR)/stages/%.txt)
POWER_TABLES = $(addprefix $(POWER_SIGNOFF_DIR)/,report.json power/instances.tsv power/clocks.log activity/activity.tcl)

.PHONY: power-report

power-report: $(POWER_DIR)/power_groups.txt $(POWER_DIR)/repeater_trees.txt $(POWER_DIR)/sram_access.txt
	@echo "make: power report of $(POWER_SIGNOFF_DIR) in $(POWER_DIR)"

# Redo the report when it is pointed at another layout or sign-off
$(POWER_DIR)/inputs.sum: FORCE
	@scripts/stamp.sh $@ POWER_RESULTS=$(abspath $(POWER_RESULTS)) POWER_SIGNOFF_DIR=$(abspath $(POWER_SIGNOFF_DIR))

# Cells of each stage
$(POWER_DIR)/stages/%.txt: $(POWER_RESULTS)/%.odb scripts/stage_cells.tcl $(POWER_DIR)/inputs.sum
	@mkdir -p $(@D)
	STAGE_DB=$< STAGE_CELLS=$@ $(ROUTER_BATCH) scripts/stage_cells.tcl

# Power by group
# The sign-off tables come first, so that a missing one stops make before any layout stage runs.
$(POWER_DIR)/power_groups.txt: $(POWER_TABLES) $(POWER_LIMITS) $(POWER_STAGE_LISTS) scripts/power_groups.py scripts/power_tables.py
	python3 scripts/power_groups.py --signoff $(POWER_SIGNOFF_DIR) --limits $(POWER_LIMITS) --out $@ $(POWER_STAGE_LISTS)

# Repeater trees, then the worst setup path through the costliest roots
$(POWER_DIR)/repeater_nets.tsv: $(POWER_RESULTS)/6_final.odb scripts/repeater_trees.tcl $(POWER_DIR)/inputs.sum
	TREE_DB=$< TREE_NETS=$@ $(ROUTER_BATCH) scripts/repeater_trees.tcl

$(POWER_DIR)/repeater_roots.txt: $(POWER_DIR)/repeater_nets.tsv $(POWER_STAGE_LISTS) $(POWER_TABLES) scripts/repeater_trees.py scripts/power_tables.py
	python3 scripts/repeater_trees.py --nets $< --signoff $(POWER_SIGNOFF_DIR) --roots $@ $(POWER_STAGE_LISTS)

$(POWER_DIR)/repeater_paths.tsv: $(POWER_DIR)/repeater_roots.txt $(POWER_RESULTS)/6_final.odb $(POWER_SIGNOFF_DIR)/parasitics/ss_100C_1v60.spef constraints/func.sdc $(POWER_SRAM_LIB) scripts/repeater_paths.tcl
	PATHS_DB=$(POWER_RESULTS)/6_final.odb PATHS_LIBS="$(POWER_CELL_LIB) $(POWER_SRAM_LIB)" \
	  PATHS_SPEF=$(POWER_SIGNOFF_DIR)/parasitics/ss_100C_1v60.spef PATHS_SDC=constraints/func.sdc \
	  PATHS_ROOTS=$< PATHS_OUT=$@ $(ROUTER_BATCH) scripts/repeater_paths.tcl

$(POWER_DIR)/repeater_trees.txt $(POWER_DIR)/repeater_trees.tsv &: $(POWER_DIR)/repeater_paths.tsv $(POWER_DIR)/repeater_roots.txt
	python3 scripts/repeater_trees.py --nets $(POWER_DIR)/repeater_nets.tsv --signoff $(POWER_SIGNOFF_DIR) \
	  --paths $< --table $(POWER_DIR)/repeater_trees.tsv --out $(POWER_DIR)/repeater_trees.txt $(POWER_STAGE_LISTS)

# SRAM port accesses against the specification's needs
$(POWER_DIR)/sram_access.txt: $(POWER_TABLES) $(POWER_SIGNOFF_DIR)/activity/run.log $(POWER_LIMITS) scripts/sram_access.py scripts/power_tables.py
	python3 scripts/sram_access.py --signoff $(POWER_SIGNOFF_DIR) --limits $(POWER_LIMITS) --out $@
