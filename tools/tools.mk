# Tool settings

# Synthesis
SYNTHESIS = gatesyn tools/synth.tcl

# Placement and routing
# The flow takes the synthesized netlist as it stands and skips its own synthesis.
ROUTER = /usr/local/bin/laypnr
FLOW_TOOLS = OPENROAD_EXE=$(ROUTER) SYNTH_NETLIST_FILES=$(abspath $(SYNTH_DIR)/demod.v)
FLOW_SYNTH_STEPS = do-yosys do-1_synth
ROUTER_BATCH = $(ROUTER) -exit -no_init -threads 4
WRITE_DEF = $(ROUTER_BATCH) $(FLOW_HOME)/scripts/write_def.tcl
WRITE_NETLIST = $(ROUTER_BATCH) $(FLOW_HOME)/scripts/write_verilog.tcl

# Equivalence
EQUIVALENCE = tools/eqcheck.sh
