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
# The trunk, the H-tree to the partition clock pins and the boundary
# registers on delayed taps are not written yet. The placeholder stops the
# flow at the tree step so that the stock tree is never taken for them.
export PRE_CTS_TCL = $(TOP_FLOW)/clock_tree.tcl
