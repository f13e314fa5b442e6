# rast_top layout settings for OpenROAD-flow-scripts

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
TOP_FLOW := $(PROJECT_ROOT)/flow/top
PART_VIEWS ?= $(PROJECT_ROOT)/build/part/views

export DESIGN_NAME = rast_top
export DESIGN_NICKNAME = rast_top
export PLATFORM = asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/top/synth/rast_top.v
# The functional constraints, as the synthesis step copied them
export SDC_FILE = $(PROJECT_ROOT)/build/top/constraints/rast_top_layout.sdc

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
# on the M4 and M6 tracks can move it by up to 0.096 um, and no channel may
# grow past 12 um. All of the top's own logic, about 5,000 um2 of cells after
# the scan swap, stands in the left die margin beside the host pins, so the
# channels between the columns hold only buffers and stay at 8 um. With the
# register block in an 11.8 um channel between columns 0 and 1, its buses
# ran along a strip one cell row wide in x, and the global route overflowed
# there in every run. PARTITION_GAPS lists the channels from left to right.
export EDGE_MARGIN = 4
export LEFT_MARGIN = 27.6
export PARTITION_GAPS = 8 8 8
export SPINE_HEIGHT = 11.8
export LANE_CLEARANCE = 1
PART_SIZE := $(shell awk '/^MACRO rast_part/ {found = 1} found && $$1 == "SIZE" {print $$2, $$4; exit}' $(PART_VIEWS)/rast_part.lef 2>/dev/null)
ifneq ($(words $(PART_SIZE)),2)
$(error no outline of rast_part in $(PART_VIEWS)/rast_part.lef)
endif
GAP_SUM := $(shell echo $(PARTITION_GAPS) | awk '{print $$1 + $$2 + $$3}')
DIE_SIZE := $(shell echo $(PART_SIZE) | awk '{printf "%.3f %.3f", 4 * $$1 + $(GAP_SUM) + $(LEFT_MARGIN) + $(EDGE_MARGIN), 2 * $$2 + $(SPINE_HEIGHT) + 2 * $(EDGE_MARGIN)}')
export DIE_AREA = 0 0 $(DIE_SIZE)
# The rows stop two rows short of the die's bottom and top edges. The kit's
# cells draw their gate cut 22 nm beyond the row, and the grid's via stacks on
# the edge rails reach 23 nm beyond the rail, so rows on the die edge put
# shapes outside the outline. Two rows keep the order of the VDD and VSS rails.
export CORE_EDGE = 0.54
CORE_TOP := $(shell echo $(DIE_SIZE) | awk '{printf "%.3f", $$2 - $(CORE_EDGE)}')
export CORE_AREA = 0 $(CORE_EDGE) $(word 1,$(DIE_SIZE)) $(CORE_TOP)

# The top's well taps are the partitions' own master, so that one tap cell
# ties every n-well of the merged die and sign-off's well count, which
# takes only the top's tap master as a tap, sees the partitions' taps too.
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L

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
# The host and test pins are on the left die edge, up to PIN_REACH (um)
# above and below the spine.
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
# With 40 um the 173 left pins left one M4 gcell at the die edge a track
# short in the global route.
export PIN_REACH = 60

# Scan
# The flops are swapped for scan flops after the floorplan and stitched by
# place after global placement, so both hooks run the same script.
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan.tcl
export TOP_SYNC_FIRST_STAGE = *stages[[]0[]]*

# Placement
# The host units are fenced into the left die margin, and each spine stage
# under its column's pins, FENCE_STAGE_MARGIN (um) wider
# on each side. Buffers that the repair adds join the fence of their
# neighbours before they are legalized, and the fences are removed once the
# placement is legal.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/fences.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW)/fence_join.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/fence_drop.tcl
export FENCE_STAGE_MARGIN = 20
export PLACE_DENSITY = 0.60
# Timing-driven placement weights nets by slack but adds no buffers
# (GPL_KEEP_OVERFLOW = 0). Buffers added while it spreads the cells belong to
# no fence, and they were spread into the empty right half of the die with
# their nets behind them. The repair after placement buffers inside the
# fences.
export GPL_TIMING_DRIVEN = 1
export GPL_KEEP_OVERFLOW = 0
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# Clock tree
# The trunk, the H-tree, the partition taps and the delayed taps are built by
# hand before the stock builder, which then builds only below the delayed
# taps, the clock gates and pclk. The fast corner joins here, and the later
# stages run with CORNERS = slow fast.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PART_VIEWS)/rast_part_ss.lib $(PROJECT_ROOT)/views/ser_lane_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PART_VIEWS)/rast_part_ff.lib $(PROJECT_ROOT)/views/ser_lane_ff.lib
export PRE_CTS_TCL = $(TOP_FLOW)/clock_tree.tcl
export POST_CTS_TCL = $(TOP_FLOW)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC = $(SDC_FILE)
export PART_TIMING_VIEW = $(PART_VIEWS)/rast_part_ss.lib
export PART_TIMING_VIEW_FAST = $(PART_VIEWS)/rast_part_ff.lib
export CLOCK_GATE_CELL = ICGx8DC_ASAP7_75t_L
# The root gate and the wake registers stand this far (um) inside the die
# edge. At 3 um, beside the host pins, the global route overflowed by a
# track above the spine.
export CLOCK_GATE_OFFSET = 10
export CLOCK_TRUNK_CELL = BUFx16f_ASAP7_75t_L
export CLOCK_TAP_CELL = BUFx12f_ASAP7_75t_L
export CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_L
export CLOCK_TRUNK_SPACING = 120
export CLOCK_TREE_MAX_SKEW = 25
export CLOCK_TRIM_CORNER = slow
export CLOCK_TRIM_ROUNDS = 4
# A BUFx2 stage on a chain takes 19 ps at SS. With 15 ps assumed, the logic
# taps with few sinks took up to 80 ps too much delay in their first round,
# which they cannot shed, and the others were aligned to them.
export CLOCK_DELAY_STAGE = 19
# Mean clock arrivals (ps at CLOCK_TRIM_CORNER) of the ungated taps. The
# wake tap also clocks the gate's falling-edge register, whose output must
# reach the gate's latch before the next rising edge at the port, so it
# stays early. The register that takes vtx_valid needs at least about 295 ps
# for the port's input budget, and at most the wake tap plus about 200 ps
# to reach the falling-edge register (specification, top clock gating).
# The register that gathers the core's busy terms is on the vertex tap too,
# since its inputs come from the late logic taps.
export CLOCK_WAKE_TARGET = 200
export CLOCK_VERTEX_TARGET = 350
export CLOCK_VERTEX_REGISTERS = u_wake.vertex_wake*
export CLOCK_BUSY_REGISTERS = core_busy_wake*
# Delay stages on each lane's tap. Without them the lane led its partition
# by 292 ps at SS, and the lane reset from the spine missed its 310 ps setup
# by up to 28 ps at the clock tree step.
export CLOCK_LANE_STAGES = 2
# Delay stages ahead of the clock gates of the binner's y_min_c bank, whose
# input paths are the top's longest (useful skew)
export CLOCK_SKEW_STAGES = 2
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
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route_gate.tcl
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW)/route.tcl
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW)/route_check.tcl
export ROUTE_SETUP_MISS = 20
export ROUTE_HOLD_MISS = 5
# With the root clock gate and the second trunk, each full global route left
# one to three gcell edges over their derated capacity, in the left margin
# or the spine, wherever the repairs had put their last cells. The report's
# congestion figure counts the tracks over on each layer. It was up to 3,
# with the edge's total usage at most one track above its total derated
# capacity, so real tracks stay free there. Such edges, up to this count, go
# on to detailed routing, whose own check must then end with no marker.
export ROUTE_OVERFLOW_MARKERS = 3
export ROUTE_OVERFLOW_TRACKS = 3
# Global routing derates M2 and M3 by the platform's 25 %, since cell pins
# are reached on them, M4 by 15 % (but not beside the lanes' cov_ pins), and
# the through layers M5 to M7 by 10 %. In the spine, whose rows are nearly
# empty, M2 and M4 are derated by 10 %.
# With 25 % on every layer, make top-grt overflowed by 250 tracks in
# channel 0/1 and at the lanes' cov_ pins.
export GRT_LOWER_ADJUSTMENT = 0.25
export GRT_M4_ADJUSTMENT = 0.15
export GRT_SPINE_ADJUSTMENT = 0.10
export GRT_UPPER_ADJUSTMENT = 0.10

# Final stage
# The partition's GDS is merged in once the partition flow has written it.
# The lane is a black box with no layout of its own, and the kit's SRAMs
# inside the partition have none either.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final.tcl
export ADDITIONAL_GDS = $(wildcard $(PROJECT_ROOT)/build/part/final/rast_part.gds)
export GDS_ALLOW_EMPTY = ser_lane|fake.*$(if $(ADDITIONAL_GDS),,|rast_part)
