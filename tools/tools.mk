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

# Equivalence
EQUIVALENCE = tools/eqcheck.sh
