# rast_top layout settings for OpenROAD-flow-scripts

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
TOP_FLOW := $(PROJECT_ROOT)/flow/top
PART_VIEWS ?= $(PROJECT_ROOT)/build/part/views

export DESIGN_NAME = rast_top
export DESIGN_NICKNAME = rast_top
export PLATFORM = asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/top/synth/rast_top.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/rast_top_func.sdc

# Libraries
# Timing during placement is at SS. The fast corner joins with the clock tree.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PART_VIEWS)/rast_part.lef $(PROJECT_ROOT)/views/ser_lane.lef
export ADDITIONAL_LIBS = $(PART_VIEWS)/rast_part_ss.lib $(PROJECT_ROOT)/views/ser_lane_ss.lib

# Floorplan
# The die is two rows of four partitions on a spine. Its size follows the
# partition outline in the LEF, so a resized partition moves the whole plan.
# The spine is asked for at 11.8 um because placing a partition with its pins
# on the M4 and M6 tracks can move it by up to 0.096 um, and the spine must
# not grow past 12 um.
export EDGE_MARGIN = 4
export PARTITION_GAP = 8
export SPINE_HEIGHT = 11.8
export LANE_CLEARANCE = 1
PART_SIZE := $(shell awk '/^MACRO rast_part/ {found = 1} found && $$1 == "SIZE" {print $$2, $$4; exit}' $(PART_VIEWS)/rast_part.lef 2>/dev/null)
ifneq ($(words $(PART_SIZE)),2)
$(error no outline of rast_part in $(PART_VIEWS)/rast_part.lef)
endif
DIE_SIZE := $(shell echo $(PART_SIZE) | awk '{printf "%.3f %.3f", 4 * $$1 + 3 * $(PARTITION_GAP) + 2 * $(EDGE_MARGIN), 2 * $$2 + $(SPINE_HEIGHT) + 2 * $(EDGE_MARGIN)}')
export DIE_AREA = 0 0 $(DIE_SIZE)
export CORE_AREA = 0 0 $(DIE_SIZE)

export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/floorplan.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.5
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/lane_cover.tcl

# Bumps on a 50 um grid, VDD and VSS alternating like a checkerboard
export BUMP_PITCH = 50
export BUMP_STRAP_WIDTH = 1.6
export BUMP_STRAP_SPACING = 2.4

# Routing layers
# M7 is the only layer the top owns over the partitions. M8 and M9 carry power.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# Pins
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# Clock tree
# The trunk, the H-tree, the partition taps and the delayed taps are built by
# hand before the stock builder, which then builds only below the delayed
# taps, the clock gates and pclk. The fast corner joins here: the later
# stages run with CORNERS = slow fast.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PART_VIEWS)/rast_part_ss.lib $(PROJECT_ROOT)/views/ser_lane_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PART_VIEWS)/rast_part_ff.lib $(PROJECT_ROOT)/views/ser_lane_ff.lib
export PRE_CTS_TCL = $(TOP_FLOW)/clock_tree.tcl
export POST_CTS_TCL = $(TOP_FLOW)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC = $(SDC_FILE)
export PART_TIMING_VIEW = $(PART_VIEWS)/rast_part_ss.lib
export PART_TIMING_VIEW_FAST = $(PART_VIEWS)/rast_part_ff.lib
export CLOCK_TRUNK_CELL = BUFx16f_ASAP7_75t_L
export CLOCK_TAP_CELL = BUFx12f_ASAP7_75t_L
export CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_L
export CLOCK_TRUNK_SPACING = 120
export CLOCK_TREE_MAX_SKEW = 25
export CLOCK_TRIM_CORNER = slow
export CLOCK_TRIM_ROUNDS = 4
export CLOCK_DELAY_STAGE = 15
# The lanes are clocked ahead of the partitions, which spares most of the
# hold buffers on their cov_ nets.
export CLOCK_LANE_LEAD = 35
# The logic taps are all delayed to the latest of them, because paths between
# their trees would otherwise see that spread as skew.
export CLOCK_ALIGN_LOGIC = 1
# Hold is repaired to 10 ps, which leaves room for what routing and
# extraction change after the tree.
export HOLD_SLACK_MARGIN = 10

# Routing
# M7 is the only layer that the partition abstract leaves free, so the top
# crosses the partitions on M7 alone. The port budgets stay those that the
# tree step set from the built tree, which its SDC carries. Detailed routing
# starts only from a global route without overflow that misses setup and
# hold by no more than these figures (ps).
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route_gate.tcl
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW)/route.tcl
export ROUTE_SETUP_MISS = 20
export ROUTE_HOLD_MISS = 5

# Final stage
# The partition's GDS is merged in once the partition flow has written it.
# The lane is a black box with no layout of its own.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final.tcl
export ADDITIONAL_GDS = $(wildcard $(PROJECT_ROOT)/build/part/final/rast_part.gds)
export GDS_ALLOW_EMPTY = ser_lane$(if $(ADDITIONAL_GDS),,|rast_part)
