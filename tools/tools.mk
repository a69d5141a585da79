# Tool settings

# Synthesis
SYNTHESIS = gatesyn tools/synth.tcl

# Placement and routing
# The flow takes the synthesized netlist as it stands and skips its own synthesis.
ROUTER = /usr/local/bin/laypnr
FLOW_TOOLS = OPENROAD_EXE=$(ROUTER) SYNTH_NETLIST_FILES=$(abspath $(SYNTH_DIR)/demod.v)
FLOW_SYNTH_STEPS = do-yosys do-1_synth

# Clock tree options of the router
# Unbounded, its tree builder spends skew on data paths: on the strip outline that gave 4.99 ns of
# mean register arrival at ss and 54 delay cells to bring the SRAM clock pins to it. A 0.2 ns
# bound gives 3.98 ns with the SRAM pins balanced by the tree itself; at 0.3 ns one port register
# stood 0.59 ns from the mean, and at 0.2 ns without a sink slew limit seven clock pins passed
# 150 ps at tt.
FLOW_TOOLS += CTS_ARGS="-sink_clustering_enable -repair_clock_nets -max_skew 0.2 -max_sink_slew 0.2"

# Routed repair after detailed routing
FLOW_TOOLS += POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/routed_repair.tcl
ROUTER_BATCH = $(ROUTER) -exit -no_init -threads 4
WRITE_DEF = $(ROUTER_BATCH) $(FLOW_HOME)/scripts/write_def.tcl
WRITE_NETLIST = $(ROUTER_BATCH) $(FLOW_HOME)/scripts/write_verilog.tcl

# Functional changes: synthesis of a patched copy and the router's change script
ECO_SYNTHESIS = tools/eco_synth.sh
ECO_SCRIPT = $(CURDIR)/tools/eco.tcl

# Change in metal: changed cone, mapping onto spare cells, wiring and routing of the changed nets
ECO_CONE = python3 tools/eco_cone.py
ECO_SPARE_MAP = PYTHONHASHSEED=0 python3 tools/eco_spares.py
ECO_SPARE_SCRIPT = $(CURDIR)/tools/eco_spares.tcl
ECO_HELD = python3 tools/eco_held.py
ECO_METAL_ROUTE = $(CURDIR)/tools/eco_metal_route.tcl

# Equivalence, of the placed netlist and of a changed netlist with its patched RTL
EQUIVALENCE = tools/eqcheck.sh
EQUIVALENCE_ECO = tools/eqcheck_eco.sh
