# Brambling-DEMOD layout settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LAYOUT_DIR := $(PROJECT_DIR)/flow

# Design
export PLATFORM = sky130hd
export NUM_CORES = 4
export DESIGN_NAME = demod
export DESIGN_NICKNAME = demod
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell cat $(PROJECT_DIR)/rtl/files.f 2>/dev/null))

# Constraints
# The flow takes a copy of the functional constraints without the case analysis on scan_en, so
# that shift paths get hold repair. test_mode stays at 0. scripts/flow_sdc.sh writes it.
export FLOW_SDC_FILE ?= $(WORK_HOME)/flow.sdc
export SDC_FILE = $(FLOW_SDC_FILE)
export LAYOUT_SDC_FILE = $(SDC_FILE)

# SRAM views
# The build may point SRAM_LEF and SRAM_LIB at run-time copies that carry antenna areas
# and drop the 0.04 ns pin slew limit.
SRAM_NAME = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export SRAM_LEF ?= $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export SRAM_LIB ?= $(SRAM_DIR)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib
export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB)
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds

# Corners
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIB)

# Floorplan outline
# Channels in um. The macros block met1 to met4, so east-west wires cross a column only in the
# central and outer channels, and the central channel's height is set by that traffic: about
# 1,250 nets leave the region over column 2, where the butterflies sit. The 167.2 um channel is
# the most that the 3.85 mm2 die allows (runs/2026-12-23-strip-attempt-4.rst). The outer channels
# hold the working banks' port 0 registers and are 20.7 um, so that each stays 20 um after the
# macros snap to the tracks. The aspect ratio then sets the vertical channels, which carry every
# port 0 bus and need 40 um.
export PRE_FLOORPLAN_TCL = $(LAYOUT_DIR)/outline.tcl
export OUTLINE_UTILIZATION = 0.45
export OUTLINE_ASPECT_RATIO = 3.5
export OUTLINE_UTILIZATION_TOLERANCE = 0.03
export FLOORPLAN_CHANNELS = west 30 vertical 40 east 20 south 20.7 central 167.2 north 20.7

# Scan swap
export POST_FLOORPLAN_TCL = $(LAYOUT_DIR)/scan_swap.tcl

# Macros, west to east
# The working banks keep the two west columns. In the middle columns they split the estimate rows
# over both ends, and the cut counts and overflow rose.
export MACRO_SOUTH_ROW = u_work0 u_work2 u_est0 u_est1 u_est2
export MACRO_NORTH_ROW = u_work1 u_work3 u_est3 u_est4 u_est5
# Column 3 is mirrored: the estimate banks of a row share one write bus, so with the port 0 of
# columns 3 and 4 facing each other one copy of it in V3 serves both, and V2, beside the working
# banks, carries only port 1 addresses.
export MACRO_MIRRORED_COLUMNS = 3
export MACRO_KEEPOUT = 5
export MACRO_PLACE_HALO = $(MACRO_KEEPOUT) $(MACRO_KEEPOUT)
export MACRO_CHANNEL_WIDTH = 20
export MACRO_PLACEMENT_TCL = $(LAYOUT_DIR)/macros.tcl

# Port 0 fences
# Each working bank's write registers are fenced in the outer channel in front of its column. The
# estimate rows' shared write buses and both FIFOs stay free, and the placer puts them in the
# central channel, from where each bank's bus goes down its own vertical channel. The macro
# placer's notch blockages are cleared from every channel, which then holds logic.
export POST_MACRO_PLACE_TCL = $(LAYOUT_DIR)/regions.tcl

# Unit guides for global placement: name, west and east position, units
# The butterflies and the working banks' ports stand over the working banks of columns 1 and 2,
# and the host estimator and the equalizer chain with the estimate banks of columns 3 to 5. The
# sample input, transform control, sequencer and register file, which both sides use, take the
# west part of column 3. Each guide holds 44% to 48% of its rows.
export UNIT_GUIDES = \
  transform 0 2.0 {u_butterfly0 g_second.u_butterfly1 u_work_ports} \
  middle 2.0 2.7 {u_input u_transform u_seq u_regs} \
  estimate 2.7 5 {u_eq u_tracker u_est_ports u_llr u_host}

# Reset synchronizer stages, moved beside the rst_n pin after global placement
export RESET_SYNC_CELLS = u_reset.first_stage* u_reset.second_stage*

# Units by region, for the density report
export UNIT_REGIONS = \
  west {u_ahb u_reset} \
  central {u_butterfly0 g_second.u_butterfly1 u_transform u_work_ports u_est_ports u_host u_eq u_tracker u_seq u_regs u_input u_llr}

# Taps
export TAPCELL_TCL = $(LAYOUT_DIR)/tapcell.tcl
export TAP_DISTANCE = 14

# Power grid
export PDN_TCL = $(LAYOUT_DIR)/pdn.tcl
export PDN_MET4_PITCH = 55
export PDN_MET5_PITCH = 54.4
export POST_PDN_TCL = $(LAYOUT_DIR)/supply_pins.tcl

# Routing layers
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# Pins
export PRE_IO_PLACEMENT_TCL = $(LAYOUT_DIR)/pins.tcl
export IO_PLACER_H = met3
export IO_PLACER_V = met2
export PORT_SPAN = 48

# Global placement, spare cells and scan stitching
# Chains are stitched after the final global placement, so that their links follow it. The spare
# groups are laid among the placed logic of each unit, with more beside the units that changes
# reach (doc/plan.rst, Spare cells).
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/global_place_post.tcl
export SPARE_GROUPS = u_eq 6 u_tracker 3 u_llr 3 u_regs 3 u_butterfly0 2 g_second.u_butterfly1 2 \
  u_work_ports 1 u_est_ports 1 u_host 1 u_input 1 u_seq 1
export SCAN_CHAINS = 8
export SCAN_SYNC_FIRST_STAGE = *first_stage*
# A density above the stock one keeps the working banks' logic together over columns 1 to 3,
# which shortens the nets that must leave the channel over column 2.
export PLACE_DENSITY = 0.65
# The region check allows 5 points over the placer's target, as it did at the stock 0.55.
export REGION_DENSITY_LIMIT = 0.70

# Detailed placement
export PRE_DETAIL_PLACE_TCL = $(LAYOUT_DIR)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(LAYOUT_DIR)/placed.tcl

# Clock tree
export PRE_CTS_TCL = $(LAYOUT_DIR)/clock.tcl
export POST_CTS_TCL = $(LAYOUT_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.15

# Repair after the tree
# Global routes time the long port 0 paths up to 2.5 ns slower than placement does, and the
# repairs on global routes then add buffers in the crowded channel. The repair after the tree
# therefore buffers slew and capacitance with a 25% margin and keeps 0.6 ns of setup in hand.
export CTS_SLEW_MARGIN = 25
export CTS_SETUP_MARGIN = 0.6

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(LAYOUT_DIR)/route.tcl
export ROUTING_LAYER_ADJUSTMENT = 0.2
# The global route ends with 272 gcell edges over their free tracks, most of them in the south
# half of the vertical channel between columns 2 and 3, and detailed routing clears them, so global
# routing is allowed to finish with them. make check-route stops the build when that count passes
# 1,000.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# Repair after global routing
# The flow's own hold repair on global routes comes after its last repair_design, so this hook
# repairs slew and capacitance once more before detailed routing.
export POST_GLOBAL_ROUTE_TCL = $(LAYOUT_DIR)/route_repair.tcl
export ROUTE_SLEW_MARGIN = 20
export ROUTE_CAP_MARGIN = 20

# Detailed routing
# The router rests after four starts that leave as many violations, unless it has a time limit
# above 215 s, which lets it start again while the count falls. The base reaches 0 violations in
# a few minutes, well inside the 25 minutes given.
export DETAILED_ROUTE_ARGS = -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5 -droute_time_limit 1500
