# rast_top synthesis in gatesyn and layout in laypnr running OpenROAD-flow-scripts

ifndef TOP_ROOT
TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
endif
FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= /usr/local/bin/laypnr
GATESYN ?= gatesyn
OPENROAD ?= openroad
# Layouts repeat exactly at a fixed thread count; the signed-off ones used 8
TOP_THREADS ?= 8
include $(TOP_ROOT)/flow/common/stamp.mk

TOP_BUILD = $(TOP_ROOT)/build/top
TOP_NETLIST = $(TOP_BUILD)/synth/rast_top.v
TOP_ORFS = $(TOP_BUILD)/orfs
TOP_RESULTS = $(TOP_ORFS)/results/asap7/rast_top/base
TOP_CONFIG = $(TOP_ROOT)/flow/top/config.mk
TOP_SYNTH_SCRIPT ?= $(TOP_ROOT)/tools/synth.tcl
PART_VIEWS ?= $(TOP_ROOT)/build/part/views
ASAP7 = $(FLOW_HOME)/platforms/asap7

# Synthesis inputs
# The partitions and the lanes come in as Liberty cells, so their RTL stays out.
TOP_RTL = $(shell python3 -c 'import json; files = json.load(open("$(TOP_ROOT)/designs/rast_top.json"))["files"]; print(" ".join("$(TOP_ROOT)/" + name for name in files if not name.startswith("rtl/part/") and name != "rtl/top/ser_lane.sv"))')
TOP_VT = R L SL
TOP_CELL_LIBS = $(foreach vt,$(TOP_VT),\
	$(ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
	$(ASAP7)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
	$(ASAP7)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
	$(ASAP7)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
	$(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)
TOP_MACRO_LIBS = $(PART_VIEWS)/rast_part_ss.lib $(TOP_ROOT)/views/ser_lane_ss.lib
TOP_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(TOP_VT),$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PART_VIEWS)/rast_part.lef $(TOP_ROOT)/views/ser_lane.lef

# Clock gates hold 3 to 32 flops. With the gate's drive alone deciding,
# synthesis gave the top 1,472 gates of four to seven flops, and each got a
# clock buffer of its own. That put 680 um2 of gates and buffers in channel
# 0/1, a fifth of it, which then overflowed the global route.
TOP_CLOCK_GATE_BITS = 3 32

TOP_SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*
TOP_SYNTH_SETTINGS = $(TOP_VT) / $(TOP_CLOCK_GATE_BITS) / $(TOP_SYNTH_DONT_USE) / ICGx1_ASAP7_75t_R

# The layout's constraints are the functional ones.
TOP_LAYOUT_SDC_FILES = $(TOP_ROOT)/constraints/rast_top_func.sdc
TOP_LAYOUT_SDC = $(TOP_BUILD)/constraints/rast_top_layout.sdc

$(TOP_NETLIST): $(call content_stamp,top_synth,$(TOP_RTL) $(TOP_LAYOUT_SDC_FILES) $(TOP_SYNTH_SCRIPT) $(TOP_ROOT)/views/ser_lane_ss.lib) \
		$(call value_stamp,top_synth_settings,$(TOP_SYNTH_SETTINGS)) $(PART_VIEWS)/rast_part_ss.lib
	mkdir -p $(dir $@) $(dir $(TOP_LAYOUT_SDC))
	cat $(TOP_LAYOUT_SDC_FILES) > $(TOP_LAYOUT_SDC)
	SYNTH_TOP=rast_top \
	SYNTH_OUT_DIR=$(dir $@) \
	SYNTH_THREADS=$(TOP_THREADS) \
	SYNTH_LIBS="$(TOP_CELL_LIBS) $(TOP_MACRO_LIBS)" \
	SYNTH_LEFS="$(TOP_LEFS)" \
	SYNTH_DONT_USE="$(TOP_SYNTH_DONT_USE)" \
	SYNTH_WIRE_RC=$(ASAP7)/setRC.tcl \
	SYNTH_PARAMS="" \
	SYNTH_FILES="$(TOP_RTL)" \
	SYNTH_CLOCK_GATE=ICGx1_ASAP7_75t_R \
	SYNTH_CLOCK_GATE_BITS="$(TOP_CLOCK_GATE_BITS)" \
	SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_SDC=$(TOP_LAYOUT_SDC) \
	$(GATESYN) --run-record $(dir $@)run.json $(TOP_SYNTH_SCRIPT) > $(dir $@)gatesyn.log 2>&1 \
		|| { tail -30 $(dir $@)gatesyn.log; exit 1; }

# Layout
# The stock flow reruns synthesis on every call unless its copies of the
# netlist and the SDC are named old with -o, so later calls pass them.
# laypnr's own repair settings go in before the first timing repair, and
# the database keeps them for the later stages.
TOP_REPAIR_SETTINGS = $(TOP_BUILD)/repair_settings.tcl
# The platform bars every cell named *xp*, which takes the HB delay cells
# with the weak gates. Hold repair at the top needs them, since with buffers
# alone it put 2,615 cells into the crowded channel 0/1. The weak gates stay
# barred, by name, and the list is given on the command line because the
# platform sets its own over the design's.
TOP_DONT_USE = *x1p*_ASAP7* A*xp*_ASAP7* HAxp*_ASAP7* INV*xp*_ASAP7* MAJ*xp*_ASAP7* \
	N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG*
TOP_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_ORFS) FLOW_HOME=$(FLOW_HOME) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(TOP_THREADS) PART_VIEWS=$(PART_VIEWS) \
	DONT_USE_CELLS="$(TOP_DONT_USE)" \
	SYNTH_NETLIST_FILES=$(TOP_NETLIST) \
	PRE_REPAIR_TIMING_POST_PLACE_TCL=$(TOP_REPAIR_SETTINGS)
TOP_KEEP_SYNTH = $$(test -f $(TOP_RESULTS)/1_2_yosys.v && echo -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc)

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-report top-image top-image-routed top-clean

top-synth: $(TOP_NETLIST)

top-floorplan: $(TOP_BUILD)/flow_inputs
	$(TOP_FLOW_MAKE) $(TOP_KEEP_SYNTH) floorplan
	$(call top_save,2_floorplan,floorplan,2_floorplan)

# A new netlist, or a change in the hooks and settings of the floorplan and
# placement, which the flow does not follow, clears all of its results.
TOP_PLACE_SCRIPTS = $(addprefix $(TOP_ROOT)/flow/top/,floorplan.tcl pins.tcl pdn.tcl lane_cover.tcl scan.tcl \
	units.tcl fences.tcl fence_join.tcl fence_drop.tcl)
$(TOP_BUILD)/flow_inputs: $(TOP_NETLIST) $(call content_stamp,top_place,$(TOP_PLACE_SCRIPTS) $(TOP_CONFIG)) \
		$(call value_stamp,top_flow_settings,$(TOP_DONT_USE))
	rm -rf $(TOP_RESULTS)
	touch $@

# The stock placement repairs only slews and loads, so its timing repair
# step runs as well, and its result is the placed top.
top-place: $(TOP_BUILD)/place/rast_top.odb

$(TOP_BUILD)/place/rast_top.odb: $(TOP_BUILD)/flow_inputs $(TOP_REPAIR_SETTINGS)
	$(TOP_FLOW_MAKE) $(TOP_KEEP_SYNTH) place place_repair_timing
	$(call top_save,2_floorplan,floorplan,2_floorplan)
	$(call top_save,3_place,place_legal,3_place)
	$(call top_save,3_6_place_repair_timing,place,3_place)

# The repair gives up on the whole clock when its worst ends look out of
# reach (RSZ-9960). The partitions' scan outputs are such ends, so the other
# ends are closed first, and area is priced low because the top has room.
# laypnr's repair also buffers nets over and beside hardened blocks against
# crosstalk noise (RSZ-9972), which no sign-off limit asks for. At the first
# global route that was 8,635 nets and 7,596 buffers, which packed channel
# 0/1 and left the last overflow there. Its noise cures are turned off.
TOP_REPAIR_LINES = 'set_opt_config -close_reachable 1 -area_per_period 20' 'set_signoff_parts -noise_cures 0'
$(TOP_REPAIR_SETTINGS): $(call value_stamp,top_repair,$(TOP_REPAIR_LINES))
	mkdir -p $(@D)
	printf '%s\n' '# Written by tools/top.mk' $(TOP_REPAIR_LINES) > $@

# Wire estimates from global routing onward
# The detailed routes are timed by extraction with the platform's rules, so
# the estimates on the global routes are taken from the same rules. With the
# platform's per-layer RC the clock trunk and the clock wires in channel 0/1
# came out slower (partition pin skew 13.6 ps at SS against 7.6 ps), and the
# first route missed hold at FF by 25.6 ps before any repair, against 4.5 ps
# under the rules. -flow keeps the rules when the flow sources setRC.tcl
# again.
TOP_GRT_ESTIMATE = $(TOP_BUILD)/grt_estimate.tcl

TOP_GRT_LINES = 'set_extraction_rules_file -flow $(ASAP7)/rcx_patterns.rules' 'set_signoff_parts -noise_cures 0'
$(TOP_GRT_ESTIMATE): $(call value_stamp,top_grt_estimate,$(TOP_GRT_LINES))
	mkdir -p $(@D)
	printf '%s\n' '# Written by tools/top.mk' $(TOP_GRT_LINES) > $@

# Clock tree, routing and final stage
# The flow's tree step reads 3_place.odb, which it copies from before the
# post-placement repair, so the repaired placement is put in its place first.
# Each stage is redone when its input or its own scripts change, and the
# stages after it are dropped.
TOP_LATE_MAKE = $(TOP_FLOW_MAKE) CORNERS="slow fast" $(TOP_KEEP_SYNTH) TOP_GRT_ESTIMATE=$(TOP_GRT_ESTIMATE) \
	-o $(TOP_RESULTS)/3_place.odb -o $(TOP_RESULTS)/3_place.sdc
TOP_CTS_SCRIPTS = $(addprefix $(TOP_ROOT)/flow/top/,clock_tree.tcl clock_common.tcl cts.tcl)
TOP_ROUTE_SCRIPTS = $(addprefix $(TOP_ROOT)/flow/top/,clock_common.tcl grt_layers.tcl route_gate.tcl)

top-cts: $(TOP_BUILD)/cts/rast_top.odb
top-grt: $(TOP_BUILD)/grt/rast_top.odb
top-route: $(TOP_BUILD)/route/rast_top.odb
top-final: $(TOP_BUILD)/final/rast_top.gds

$(TOP_BUILD)/cts/rast_top.odb: $(TOP_BUILD)/place/rast_top.odb $(call content_stamp,top_cts,$(TOP_CTS_SCRIPTS) $(TOP_CONFIG))
	rm -f $(TOP_RESULTS)/4_* $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb
	$(TOP_LATE_MAKE) cts
	$(call top_save,4_cts,cts,4_cts)
	cp $(TOP_ORFS)/reports/asap7/rast_top/base/4_clock_structure*.rpt $(TOP_BUILD)/cts/

$(TOP_BUILD)/grt/rast_top.odb: $(TOP_BUILD)/cts/rast_top.odb $(call content_stamp,top_grt,$(TOP_ROUTE_SCRIPTS) $(TOP_CONFIG)) $(TOP_GRT_ESTIMATE)
	rm -f $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_* $(TOP_ORFS)/reports/asap7/rast_top/base/congestion*.rpt
	$(TOP_LATE_MAKE) -o $(TOP_RESULTS)/4_cts.odb -o $(TOP_RESULTS)/4_cts.sdc grt
	$(call top_save,5_1_grt,grt,5_1_grt)
	cp $(TOP_ORFS)/reports/asap7/rast_top/base/5_1_* $(TOP_BUILD)/grt/

# The ECO on the routed database follows the flow's route step, in a laypnr
# session of its own, and the finish step reads its result.
TOP_LOGS = $(TOP_ORFS)/logs/asap7/rast_top/base
$(TOP_BUILD)/route/rast_top.odb: $(TOP_BUILD)/grt/rast_top.odb \
		$(call content_stamp,top_route,$(TOP_ROOT)/flow/top/route.tcl $(TOP_ROOT)/flow/top/route_check.tcl $(TOP_ROOT)/flow/top/eco.tcl)
	rm -f $(TOP_RESULTS)/5_2_* $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_route* $(TOP_RESULTS)/6_*
	$(TOP_LATE_MAKE) -o $(TOP_RESULTS)/4_cts.odb -o $(TOP_RESULTS)/4_cts.sdc -o $(TOP_RESULTS)/5_1_grt.odb -o $(TOP_RESULTS)/5_1_grt.sdc route
	mv $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_flow.odb
	ECO_LIBS="$(TOP_CELL_LIBS) $(TOP_MACRO_LIBS)" ECO_IN=$(TOP_RESULTS)/5_route_flow.odb ECO_OUT=$(TOP_RESULTS)/5_route.odb \
		ECO_SDC=$(TOP_RESULTS)/5_route.sdc ECO_PLATFORM=$(ASAP7) ECO_DONT_USE="$(TOP_DONT_USE)" \
		ECO_FILL_CELLS="FILLER*_ASAP7_75t_* DECAP*_ASAP7_75t_*" ECO_DRC=$(TOP_ORFS)/reports/asap7/rast_top/base/5_eco_drc.rpt \
		$(LAYPNR) -threads $(TOP_THREADS) -exit $(TOP_ROOT)/flow/top/eco.tcl > $(TOP_LOGS)/5_eco.log 2>&1 \
		|| { tail -30 $(TOP_LOGS)/5_eco.log; exit 1; }
	grep '^eco:' $(TOP_LOGS)/5_eco.log
	$(call top_save,5_route,route,5_route)

# The stock merge adds the shapes of every file that defines a cell, so the
# kit's cells and the top's vias would be drawn twice in the merged GDS. The
# partition's GDS goes in as a copy that holds those cells empty, made from
# the final DEF between the flow's report step and its merge.
TOP_PART_GDS = $(TOP_ROOT)/build/part/final/rast_part.gds
TOP_PART_MERGE_GDS = $(TOP_BUILD)/final/rast_part_merge.gds
TOP_KIT_GDS = $(foreach vt,$(TOP_VT),$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_FINAL_OLD = -o $(TOP_RESULTS)/4_cts.odb -o $(TOP_RESULTS)/4_cts.sdc -o $(TOP_RESULTS)/5_1_grt.odb -o $(TOP_RESULTS)/5_1_grt.sdc \
	-o $(TOP_RESULTS)/5_route.odb -o $(TOP_RESULTS)/5_route.sdc
$(TOP_BUILD)/final/rast_top.gds: $(TOP_BUILD)/route/rast_top.odb $(TOP_PART_GDS) \
		$(call content_stamp,top_final,$(TOP_ROOT)/flow/top/final.tcl $(TOP_ROOT)/scripts/gds_references.py $(TOP_ROOT)/scripts/views_gds.py)
	rm -f $(TOP_RESULTS)/6_*
	$(TOP_LATE_MAKE) $(TOP_FINAL_OLD) $(TOP_LOGS)/6_report.log
	mkdir -p $(dir $@)
	$(or $(PYTHON_EXE),python3) $(TOP_ROOT)/scripts/gds_references.py --gds $(TOP_PART_GDS) --kit $(TOP_KIT_GDS) \
		--def $(TOP_RESULTS)/6_final.def --lef $(ASAP7)/lef/asap7_tech_1x_201209.lef --out $(TOP_PART_MERGE_GDS)
	$(TOP_LATE_MAKE) $(TOP_FINAL_OLD) ADDITIONAL_GDS=$(TOP_PART_MERGE_GDS) finish
	$(call top_save,6_final,final,6_final)
	cp $(TOP_RESULTS)/6_final.spef $(TOP_BUILD)/final/rast_top.spef
	cp $(TOP_RESULTS)/6_final.gds $@

# Hand-off views of the routed top
# Each corner's timing view and the abstract get a laypnr session of their own.
TOP_VIEWS = $(TOP_BUILD)/views
top_corner_libs = $(foreach vt,$(TOP_VT),$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_$(1)_nldm_*.lib*))) \
	$(PART_VIEWS)/rast_part_$(2).lib $(TOP_ROOT)/views/ser_lane_$(2).lib
TOP_CORNER_ss = SS
TOP_CORNER_tt = TT
TOP_CORNER_ff = FF
TOP_VIEWS_GDS ?= $(TOP_BUILD)/final/rast_top.gds
TOP_VIEWS_DB ?= $(TOP_RESULTS)/6_final.odb

$(TOP_VIEWS)/rast_top_views.sdc: $(call content_stamp,top_sdc,$(TOP_ROOT)/constraints/rast_top_func.sdc)
	mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $(TOP_ROOT)/constraints/rast_top_func.sdc > $@

$(TOP_VIEWS)/rast_top_%.lib: $(TOP_VIEWS_GDS) $(TOP_VIEWS)/rast_top_views.sdc $(call content_stamp,top_views,$(TOP_ROOT)/flow/top/views.tcl)
	TOP_VIEW_CORNER=$* TOP_VIEW_LIBS="$(call top_corner_libs,$(TOP_CORNER_$*),$*)" \
		TOP_VIEW_DB=$(TOP_VIEWS_DB) TOP_VIEW_SPEF=$(TOP_RESULTS)/6_final.spef \
		TOP_VIEW_SDC=$(TOP_VIEWS)/rast_top_views.sdc TOP_VIEW_LIB=$@ \
		$(LAYPNR) -exit $(TOP_ROOT)/flow/top/views.tcl > $(TOP_VIEWS)/rast_top_$*.log 2>&1 \
		|| { tail -20 $(TOP_VIEWS)/rast_top_$*.log; exit 1; }
	grep -h "^worst slack" $(TOP_VIEWS)/rast_top_$*.log || true

$(TOP_VIEWS)/rast_top.lef: $(TOP_VIEWS_GDS) $(call content_stamp,top_abstract,$(TOP_ROOT)/flow/top/abstract.tcl)
	mkdir -p $(@D)
	TOP_VIEW_DB=$(TOP_VIEWS_DB) TOP_VIEW_LEF=$@ \
		$(LAYPNR) -exit $(TOP_ROOT)/flow/top/abstract.tcl > $(TOP_VIEWS)/rast_top_lef.log 2>&1 \
		|| { tail -20 $(TOP_VIEWS)/rast_top_lef.log; exit 1; }

.PHONY: top-views
top-views: $(TOP_VIEWS)/rast_top.lef $(TOP_VIEWS)/rast_top_ss.lib $(TOP_VIEWS)/rast_top_tt.lib $(TOP_VIEWS)/rast_top_ff.lib

# Hand-off timing views on the sign-off run's extraction, with the
# partition's hand-off views in place of the ones the top was laid out with.
# They go to the delivery folder, not to build/top/views. They follow the
# sign-off run, which judged the final database, and never start the layout.
TOP_SIGNOFF ?= $(TOP_ROOT)/build/signoff/rast_top
TOP_HANDOFF ?= $(TOP_BUILD)/handoff
TOP_HANDOFF_THREADS ?= 2
TOP_HANDOFF_DB ?= $(TOP_BUILD)/final/rast_top.odb
PART_HANDOFF ?= $(TOP_ROOT)/build/part/handoff

$(TOP_HANDOFF)/rast_top_%.lib: $(TOP_SIGNOFF)/report.json $(TOP_VIEWS)/rast_top_views.sdc \
		$(PART_HANDOFF)/rast_part_%.lib $(call content_stamp,top_handoff_views,$(TOP_ROOT)/flow/top/views.tcl)
	mkdir -p $(@D)/logs
	TOP_VIEW_CORNER=$* TOP_VIEW_LIBS="$(filter-out $(PART_VIEWS)/%,$(call top_corner_libs,$(TOP_CORNER_$*),$*)) $(PART_HANDOFF)/rast_part_$*.lib" \
		TOP_VIEW_DB=$(TOP_HANDOFF_DB) TOP_VIEW_SPEF=$(TOP_SIGNOFF)/parasitics/$(TOP_CORNER_$*).spef \
		TOP_VIEW_SDC=$(TOP_VIEWS)/rast_top_views.sdc TOP_VIEW_LIB=$@ \
		$(LAYPNR) -threads $(TOP_HANDOFF_THREADS) -exit $(TOP_ROOT)/flow/top/views.tcl > $(@D)/logs/rast_top_$*_lib.log 2>&1 \
		|| { tail -20 $(@D)/logs/rast_top_$*_lib.log; exit 1; }
	grep -h "^worst slack" $(@D)/logs/rast_top_$*_lib.log

.PHONY: top-handoff-libs
top-handoff-libs: $(TOP_HANDOFF)/rast_top_ss.lib $(TOP_HANDOFF)/rast_top_tt.lib $(TOP_HANDOFF)/rast_top_ff.lib

# Saved stages
# The router's database format is its own, so every stage is also written as
# DEF under build/top/STAGE/ for the other tools.
define top_save
	mkdir -p $(TOP_BUILD)/$(2)
	cp $(TOP_RESULTS)/$(1).odb $(TOP_BUILD)/$(2)/rast_top.odb
	cp $(TOP_RESULTS)/$(3).sdc $(TOP_BUILD)/$(2)/rast_top.sdc
	printf 'read_db %s\nwrite_def %s\nexit\n' $(TOP_RESULTS)/$(1).odb $(TOP_BUILD)/$(2)/rast_top.def > $(TOP_BUILD)/$(2)/write_def.tcl
	$(LAYPNR) -exit $(TOP_BUILD)/$(2)/write_def.tcl > $(TOP_BUILD)/$(2)/write_def.log 2>&1 || { tail -20 $(TOP_BUILD)/$(2)/write_def.log; exit 1; }
endef

# Picture of the placed top, drawn by OpenROAD from the DEF
top-image: $(TOP_BUILD)/place/rast_top.def
	mkdir -p $(TOP_ROOT)/runs
	printf '%s\n' \
		'foreach lef {$(TOP_LEFS)} { read_lef $$lef }' \
		'read_def $(TOP_BUILD)/place/rast_top.def' \
		'save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $(TOP_ROOT)/runs/rast_top_placed.png' \
		'exit' > $(TOP_BUILD)/place/image.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit $(TOP_BUILD)/place/image.tcl > $(TOP_BUILD)/place/image.log 2>&1 \
		|| { tail -20 $(TOP_BUILD)/place/image.log; exit 1; }

# Picture of the routed top
top-image-routed: $(TOP_BUILD)/final/rast_top.gds
	mkdir -p $(TOP_ROOT)/runs
	printf '%s\n' \
		'foreach lef {$(TOP_LEFS)} { read_lef $$lef }' \
		'read_def $(TOP_BUILD)/final/rast_top.def' \
		'save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $(TOP_ROOT)/runs/rast_top_routed.png' \
		'save_image -resolution 0.65 -display_option {Nets/Power false} -display_option {Nets/Ground false} $(TOP_ROOT)/runs/rast_top_routed_small.png' \
		'exit' > $(TOP_BUILD)/final/image.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit $(TOP_BUILD)/final/image.tcl > $(TOP_BUILD)/final/image.log 2>&1 \
		|| { tail -20 $(TOP_BUILD)/final/image.log; exit 1; }

top-clean:
	rm -rf $(TOP_ORFS) $(TOP_BUILD)/floorplan $(TOP_BUILD)/place_legal $(TOP_BUILD)/place \
		$(TOP_BUILD)/cts $(TOP_BUILD)/grt $(TOP_BUILD)/route $(TOP_BUILD)/final

# Timing of the placed top at SS
top-report: $(TOP_BUILD)/place/rast_top.odb
	REPORT_LIBS="$(TOP_CELL_LIBS) $(TOP_MACRO_LIBS)" \
	REPORT_ODB=$(TOP_BUILD)/place/rast_top.odb \
	REPORT_SDC=$(TOP_BUILD)/place/rast_top.sdc \
	REPORT_PLATFORM=$(ASAP7) \
	$(LAYPNR) -exit $(TOP_ROOT)/flow/top/report.tcl > $(TOP_BUILD)/place/timing.rpt 2>&1 \
		|| { tail -20 $(TOP_BUILD)/place/timing.rpt; exit 1; }
	grep -E "^(stage|die|standard cells|flavour|nets crossing|setup|hold)" $(TOP_BUILD)/place/timing.rpt
