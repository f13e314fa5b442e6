# Functional ECO stages: laypnr sessions on release 1.1's routed databases,
# then the stock flow's report and GDS steps on their results.
# Include from the project Makefile after part.mk and top.mk.

ECO_BUILD := $(PART_ROOT)/build/eco
ECO_DIGESTS := $(PART_ROOT)/runs/release-1.1-base.sha256
ECO_THREADS ?= 8
ECO_LAYPNR ?= /usr/local/bin/laypnr
ECO_FILL_CELLS := FILLER*_ASAP7_75t_* DECAP*_ASAP7_75t_*

# Base check
# The base must be release 1.1's final netlist and DEF, byte for byte. The
# bad case changes one placement in a copy of the partition DEF.
.PHONY: eco-base-check eco-base-check-bad
eco-base-check:
	python3 $(PART_ROOT)/eco/check_base.py $(ECO_DIGESTS)

eco-base-check-bad:
	rm -rf $(ECO_BUILD)/bad_base
	mkdir -p $(ECO_BUILD)/bad_base/build/part/final
	sed '0,/+ PLACED ( \([0-9]*\) /s//+ PLACED ( 1\1 /' $(PART_BUILD)/final/rast_part.def > $(ECO_BUILD)/bad_base/build/part/final/rast_part.def
	! python3 $(PART_ROOT)/eco/check_base.py $(ECO_DIGESTS) --root $(ECO_BUILD)/bad_base --level part/final > $(ECO_BUILD)/bad_base/check.log
	cat $(ECO_BUILD)/bad_base/check.log
	grep -q '^base: CHANGED build/part/final/rast_part.def' $(ECO_BUILD)/bad_base/check.log

# Partition
ECO_PART := $(ECO_BUILD)/part
ECO_PART_RESULTS := $(ECO_PART)/results/asap7/rast_part/eco
ECO_PART_LOGS := $(ECO_PART)/logs/asap7/rast_part/eco
ECO_PART_TT_LIBS := $(foreach vt,$(PART_VT),$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))

$(ECO_PART)/nodes.tcl: $(PART_RESULTS)/6_final.v $(call content_stamp,eco_part_nodes,$(PART_ROOT)/eco/part_nodes.py)
	mkdir -p $(@D)
	python3 $(PART_ROOT)/eco/part_nodes.py $< $(ECO_PART_TT_LIBS) > $@.tmp && mv $@.tmp $@

$(ECO_PART)/eco.odb: $(PART_RESULTS)/6_final.odb $(ECO_PART)/nodes.tcl \
		$(call content_stamp,eco_part_script,$(PART_ROOT)/eco/part.tcl $(PART_SDC) $(PART_ROOT)/eco/rast_part_func.sdc $(PART_ROOT)/tools/eco_extract.tcl)
	python3 $(PART_ROOT)/eco/check_base.py $(ECO_DIGESTS) --level /part/
	mkdir -p $(ECO_PART_LOGS)
	ECO_SLOW_LIBS="$(call part_corner_libs,SS)" ECO_FAST_LIBS="$(call part_corner_libs,FF)" \
		ECO_IN=$< ECO_SDC="$(PART_SDC) $(PART_ROOT)/eco/rast_part_func.sdc" ECO_NODES=$(ECO_PART)/nodes.tcl \
		ECO_PLATFORM=$(ASAP7_DIR) ECO_EXTRACT=$(PART_ROOT)/tools/eco_extract.tcl ECO_DONT_USE="$(PART_DONT_USE)" ECO_FILL_CELLS="$(ECO_FILL_CELLS)" \
		ECO_DRC=$(ECO_PART)/eco_drc.rpt ECO_OUT=$@.tmp \
		$(ECO_LAYPNR) -threads $(ECO_THREADS) -exit $(PART_ROOT)/eco/part.tcl > $(ECO_PART_LOGS)/eco.log 2>&1 \
		|| { tail -30 $(ECO_PART_LOGS)/eco.log; exit 1; }
	grep '^eco:' $(ECO_PART_LOGS)/eco.log
	mv $@.tmp $@

# The flow's report and GDS steps of a variant of its own read the ECO's
# database as its fill stage.
ECO_PART_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PART_CONFIG) WORK_HOME=$(ECO_PART) FLOW_VARIANT=eco \
	OPENROAD_EXE=$(ECO_LAYPNR) NUM_CORES=$(ECO_THREADS) SYNTH_NETLIST_FILES=$(PART_NETLIST)

$(ECO_PART)/final/rast_part.def: $(ECO_PART)/eco.odb
	mkdir -p $(ECO_PART_RESULTS) $(@D)
	rm -f $(ECO_PART_RESULTS)/6_*
	cp $< $(ECO_PART_RESULTS)/6_1_fill.odb
	cp $(PART_RESULTS)/6_final.sdc $(ECO_PART_RESULTS)/6_1_fill.sdc
	cp $(PART_RESULTS)/6_final.sdc $(ECO_PART_RESULTS)/6_final.sdc
	$(ECO_PART_FLOW) do-6_report
	$(ECO_PART_FLOW) do-gds
	$(call part_def,$(ECO_PART_RESULTS)/6_final.odb,$@)
	cp $(ECO_PART_RESULTS)/6_final.gds $(ECO_PART)/final/rast_part.gds

.PHONY: eco-part
eco-part: $(ECO_PART)/final/rast_part.def

# Partition views for the top's ECO: the abstract, and one timing view a
# corner, each in a session of its own. The timing views read the partition
# ECO sign-off run's SPEF of their corner, not the flow's, which put 20 to
# 40% more capacitance on the four new output nets and so gave the top
# arcs up to 15 ps away from the hand-off views.
ECO_PART_VIEWS := $(ECO_PART)/views
ECO_PART_SIGNOFF ?= $(PART_ROOT)/build/signoff/eco_rast_part

$(ECO_PART_VIEWS)/rast_part_views.sdc: $(PART_VIEWS)/rast_part_views.sdc $(call content_stamp,eco_part_sdc,$(PART_ROOT)/eco/rast_part_func.sdc)
	mkdir -p $(@D)
	cat $< $(PART_ROOT)/eco/rast_part_func.sdc > $@

$(ECO_PART_VIEWS)/rast_part_%.lib: $(ECO_PART)/final/rast_part.def $(ECO_PART_SIGNOFF)/report.json $(ECO_PART_VIEWS)/rast_part_views.sdc $(call content_stamp,part_views,$(PART_ROOT)/flow/part/views.tcl)
	mkdir -p $(@D)
	PART_VIEW_CORNER=$* PART_VIEW_LIBS="$(call part_corner_libs,$(PART_CORNER_$*))" \
		PART_VIEW_DB=$(ECO_PART_RESULTS)/6_final.odb PART_VIEW_SDC=$(ECO_PART_VIEWS)/rast_part_views.sdc PART_VIEW_LIB=$@ \
		PART_VIEW_SPEF=$(ECO_PART_SIGNOFF)/parasitics/$(PART_CORNER_$*).spef \
		$(ECO_LAYPNR) -exit $(PART_ROOT)/flow/part/views.tcl > $(ECO_PART_VIEWS)/rast_part_$*.log 2>&1 \
		|| (tail -20 $(ECO_PART_VIEWS)/rast_part_$*.log; exit 1)
	grep -h "^worst slack" $(ECO_PART_VIEWS)/rast_part_$*.log || true

$(ECO_PART_VIEWS)/rast_part.lef: $(ECO_PART)/final/rast_part.def $(call content_stamp,part_abstract,$(PART_ROOT)/flow/part/abstract.tcl $(PART_ROOT)/flow/part/abstract_lef.py)
	mkdir -p $(@D)
	PART_VIEW_DB=$(ECO_PART_RESULTS)/6_final.odb PART_VIEW_LEF=$(ECO_PART_VIEWS)/rast_part_closed.lef \
		$(ECO_LAYPNR) -exit $(PART_ROOT)/flow/part/abstract.tcl > $(ECO_PART_VIEWS)/rast_part_lef.log 2>&1 \
		|| (tail -20 $(ECO_PART_VIEWS)/rast_part_lef.log; exit 1)
	python3 $(PART_ROOT)/flow/part/abstract_lef.py $(ECO_PART_VIEWS)/rast_part_closed.lef $@

.PHONY: eco-part-views
eco-part-views: $(ECO_PART_VIEWS)/rast_part.lef $(ECO_PART_VIEWS)/rast_part_ss.lib $(ECO_PART_VIEWS)/rast_part_tt.lib $(ECO_PART_VIEWS)/rast_part_ff.lib

# Synthesis of the patched RTL, the reference of the ECOs' equivalence,
# with each level's own script and settings
ECO_SRC_APPLIED := $(ECO_SRC)/applied
ECO_PART_RTL = $(addprefix $(PART_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PART_ROOT)/eco/rast_part.json))
ECO_TOP_RTL = $(shell python3 -c 'import json; files = json.load(open("$(PART_ROOT)/eco/rast_top.json"))["files"]; print(" ".join("$(PART_ROOT)/" + name for name in files if "/rtl/part/" not in name and not name.endswith("ser_lane.sv")))')

$(ECO_PART)/synth/rast_part.v: $(ECO_SRC_APPLIED) $(PART_SYNTH_STAMP) $(PART_SRAM_LIBS)
	mkdir -p $(@D)
	$(call part_synth_env,$(@D),8) SYNTH_FILES="$(ECO_PART_RTL)" \
		gatesyn --run-record $(@D)/run.json $(PART_ROOT)/tools/synth.tcl > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; exit 1)
	cat $(@D)/cells.txt

ECO_TOP := $(ECO_BUILD)/top
$(ECO_TOP)/synth/rast_top.v: $(ECO_SRC_APPLIED) $(ECO_PART_VIEWS)/rast_part_ss.lib $(ECO_PART_VIEWS)/rast_part.lef $(TOP_LAYOUT_SDC_FILES)
	mkdir -p $(@D)
	cat $(TOP_LAYOUT_SDC_FILES) > $(@D)/rast_top_layout.sdc
	SYNTH_TOP=rast_top SYNTH_OUT_DIR=$(@D)/ SYNTH_THREADS=$(TOP_THREADS) \
	SYNTH_LIBS="$(TOP_CELL_LIBS) $(ECO_PART_VIEWS)/rast_part_ss.lib $(TOP_ROOT)/views/ser_lane_ss.lib" \
	SYNTH_LEFS="$(filter-out $(PART_VIEWS)/rast_part.lef,$(TOP_LEFS)) $(ECO_PART_VIEWS)/rast_part.lef" \
	SYNTH_DONT_USE="$(TOP_SYNTH_DONT_USE)" SYNTH_WIRE_RC=$(ASAP7)/setRC.tcl SYNTH_PARAMS="" \
	SYNTH_FILES="$(ECO_TOP_RTL)" SYNTH_CLOCK_GATE=ICGx1_ASAP7_75t_R SYNTH_CLOCK_GATE_BITS="$(TOP_CLOCK_GATE_BITS)" \
	SYNTH_SDC_DIR=/opt/signoff SYNTH_SDC=$(@D)/rast_top_layout.sdc \
	$(GATESYN) --run-record $(@D)/run.json $(TOP_SYNTH_SCRIPT) > $(@D)/gatesyn.log 2>&1 \
		|| { tail -30 $(@D)/gatesyn.log; exit 1; }
	cat $(@D)/cells.txt

.PHONY: eco-synth
eco-synth: $(ECO_PART)/synth/rast_part.v $(ECO_TOP)/synth/rast_top.v

# The top's gate-level patch, synthesized on its own at the slow corner
ECO_TOP_PATCH := $(ECO_TOP)/patch
$(ECO_TOP_PATCH)/top_patch.v: $(call content_stamp,eco_top_patch,$(PART_ROOT)/eco/top_patch.sv $(PART_ROOT)/eco/top_patch.sdc $(PART_ROOT)/tools/synth_patch.tcl)
	mkdir -p $(@D)
	PATCH_TOP=top_patch PATCH_OUT_DIR=$(@D) PATCH_THREADS=$(TOP_THREADS) PATCH_FILE=$(PART_ROOT)/eco/top_patch.sv \
	PATCH_LIBS="$(TOP_CELL_LIBS)" PATCH_LEFS="$(filter-out $(PART_VIEWS)/rast_part.lef $(TOP_ROOT)/views/ser_lane.lef,$(TOP_LEFS))" \
	PATCH_DONT_USE="$(TOP_SYNTH_DONT_USE)" PATCH_SDC=$(PART_ROOT)/eco/top_patch.sdc \
	$(GATESYN) $(PART_ROOT)/tools/synth_patch.tcl > $(@D)/gatesyn.log 2>&1 || { tail -30 $(@D)/gatesyn.log; exit 1; }
	grep -i 'cells\|total' $(@D)/cell_usage.txt | head -5

# Top
ECO_TOP_RESULTS := $(ECO_TOP)/orfs/results/asap7/rast_top/eco
ECO_TOP_LOGS := $(ECO_TOP)/orfs/logs/asap7/rast_top/eco
ECO_TOP_LEFS = $(filter-out $(PART_VIEWS)/rast_part.lef,$(TOP_LEFS)) $(ECO_PART_VIEWS)/rast_part.lef
eco_top_libs = $(subst _SS_,_$(1)_,$(TOP_CELL_LIBS)) \
	$(ECO_PART_VIEWS)/rast_part_$(2).lib $(TOP_ROOT)/views/ser_lane_$(2).lib

$(ECO_TOP)/cells.tcl: $(ECO_TOP_PATCH)/top_patch.v $(call content_stamp,eco_patch_cells,$(PART_ROOT)/eco/patch_cells.py)
	python3 $(PART_ROOT)/eco/patch_cells.py $< > $@.tmp && mv $@.tmp $@

$(ECO_TOP)/eco.odb: $(TOP_BUILD)/final/rast_top.def $(ECO_TOP)/cells.tcl $(ECO_PART_VIEWS)/rast_part.lef \
		$(ECO_PART_VIEWS)/rast_part_ss.lib $(ECO_PART_VIEWS)/rast_part_ff.lib $(call content_stamp,eco_top_script,$(PART_ROOT)/eco/top.tcl $(PART_ROOT)/tools/eco_extract.tcl)
	python3 $(PART_ROOT)/eco/check_base.py $(ECO_DIGESTS) --level /top/
	mkdir -p $(ECO_TOP_LOGS)
	ECO_LEFS="$(ECO_TOP_LEFS)" ECO_SLOW_LIBS="$(call eco_top_libs,SS,ss)" ECO_FAST_LIBS="$(call eco_top_libs,FF,ff)" \
		ECO_IN=$< ECO_SDC=$(TOP_RESULTS)/6_final.sdc ECO_CELLS=$(ECO_TOP)/cells.tcl \
		ECO_PLATFORM=$(ASAP7) ECO_EXTRACT=$(PART_ROOT)/tools/eco_extract.tcl ECO_DONT_USE="$(TOP_DONT_USE)" ECO_FILL_CELLS="$(ECO_FILL_CELLS)" \
		ECO_DRC=$(ECO_TOP)/eco_drc.rpt ECO_OUT=$@.tmp \
		$(ECO_LAYPNR) -threads $(ECO_THREADS) -exit $(PART_ROOT)/eco/top.tcl > $(ECO_TOP_LOGS)/eco.log 2>&1 \
		|| { tail -30 $(ECO_TOP_LOGS)/eco.log; exit 1; }
	grep '^eco:' $(ECO_TOP_LOGS)/eco.log
	mv $@.tmp $@

# The flow's report and GDS steps of the top's ECO variant, with the patched
# partition's GDS merged as the base merges release 1.1's
ECO_TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(ECO_TOP)/orfs FLOW_HOME=$(FLOW_HOME) FLOW_VARIANT=eco \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(TOP_THREADS) PART_VIEWS=$(ECO_PART_VIEWS) \
	DONT_USE_CELLS="$(TOP_DONT_USE)" SYNTH_NETLIST_FILES=$(TOP_NETLIST)

$(ECO_TOP)/final/rast_top.def: $(ECO_TOP)/eco.odb $(ECO_PART)/final/rast_part.def \
		$(call content_stamp,eco_top_final,$(TOP_ROOT)/flow/top/final.tcl $(TOP_ROOT)/scripts/gds_references.py)
	mkdir -p $(ECO_TOP_RESULTS) $(@D)
	rm -f $(ECO_TOP_RESULTS)/6_*
	cp $< $(ECO_TOP_RESULTS)/6_1_fill.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_TOP_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_TOP_RESULTS)/6_final.sdc
	$(ECO_TOP_FLOW) do-6_report
	$(or $(PYTHON_EXE),python3) $(TOP_ROOT)/scripts/gds_references.py --gds $(ECO_PART)/final/rast_part.gds --kit $(TOP_KIT_GDS) \
		--def $(ECO_TOP_RESULTS)/6_final.def --lef $(ASAP7)/lef/asap7_tech_1x_201209.lef --out $(@D)/rast_part_merge.gds
	$(ECO_TOP_FLOW) ADDITIONAL_GDS=$(@D)/rast_part_merge.gds do-gds
	printf 'read_db %s\nwrite_def %s\nexit\n' $(ECO_TOP_RESULTS)/6_final.odb $@ > $(@D)/write_def.tcl
	$(LAYPNR) -exit $(@D)/write_def.tcl > $(@D)/write_def.log 2>&1 || { tail -20 $(@D)/write_def.log; exit 1; }
	cp $(ECO_TOP_RESULTS)/6_final.gds $(@D)/rast_top.gds
	cp $(ECO_TOP_RESULTS)/6_final.spef $(@D)/rast_top.spef
	cp $(ECO_TOP_RESULTS)/6_final.odb $(@D)/rast_top.odb

.PHONY: eco-top
eco-top: $(ECO_TOP)/final/rast_top.def
