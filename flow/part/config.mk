# rast_part in the stock flow on asap7

PART_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
PART_KIT_DIR ?= $(PART_ROOT)/build/kit

export DESIGN_NAME = rast_part
export DESIGN_NICKNAME = rast_part
export PLATFORM = asap7

# design
export VERILOG_FILES = $(foreach file,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PART_ROOT)/designs/rast_part.json),$(PART_ROOT)/$(file))
export SDC_FILE = $(PART_ROOT)/constraints/rast_part_func.sdc

# libraries
# The first flavour gives taps, ties, fill and hold buffers.
export ASAP7_USE_VT = LVT RVT SLVT
# Flops without a scan twin are barred, so that every flop maps to DFFHQN and can become SDFH.
# ICGx1 is left free for the clock gates that synthesis infers.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
export CORNER = WC
export CORNERS = slow fast
PART_SRAM_LIBS = $(PART_KIT_DIR)/fakeram_256x128_nopower.lib $(PART_KIT_DIR)/fakeregfile_64x64_nopower.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PART_SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PART_SRAM_LIBS)
export ADDITIONAL_LIBS = $(PART_SRAM_LIBS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export GDS_ALLOW_EMPTY = fake.*

# floorplan
# The die starts at 92 x 176 um. The floorplan script sets the width from the
# netlist, and the notch is always half the width by half the height.
export DIE_AREA = 0 0 92 176
export CORE_AREA = 0.54 0.54 91.46 175.46
export PART_HEIGHT = 176
export PART_CORE_MARGIN = 0.54
export PART_LIST_CHANNEL = 12
export PART_UTILIZATION = 54
# The first routed run grew the cells by 6% from the scan netlist
# (3,989 um2 to 4,230 um2), where 16% had been planned.
export PART_GROWTH = 6
# The routed, signed-off outline, which the lane view and the top follow
export PART_WIDTH = 106.272
export FOOTPRINT_TCL = $(PART_ROOT)/flow/part/floorplan.tcl
export PART_PINS_TCL = $(PART_ROOT)/flow/part/pins.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(PART_ROOT)/flow/part/pdn.tcl
export POST_FLOORPLAN_TCL = $(PART_ROOT)/flow/part/scan.tcl
# A scan chain may not end on a flop of this name (a synchronizer's first stage).
export PART_SYNC_FIRST_STAGE = *stages[[]0[]]*

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(PART_ROOT)/flow/part/scan.tcl

# clock tree
# The slew aim is at the slow corner, where edges are about 1.4 times as slow
# as at the typical corner that the 60 ps limit is read at.
export PRE_CTS_TCL = $(PART_ROOT)/flow/part/cts_pre.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_slew 65 -max_skew 35
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PART_ROOT)/flow/part/cts_post.tcl
export PART_SDC_FILE = $(SDC_FILE)
# Flat timing at the top reads hold inside the partition 4 to 6 ps worse.
export HOLD_SLACK_MARGIN = 10

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
