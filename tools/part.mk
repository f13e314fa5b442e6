# rast_part: gatesyn, laypnr in the stock flow, eqcheck
# Include from the project Makefile, or run as make -f tools/part.mk TARGET from the project root.

PART_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PART_BUILD ?= $(PART_ROOT)/build/part
PART_KIT := $(PART_ROOT)/build/kit
PART_CONFIG := $(PART_ROOT)/flow/part/config.mk
# Layouts repeat exactly at a fixed thread count; the signed-off ones used 8
PART_THREADS ?= 8
include $(PART_ROOT)/flow/common/stamp.mk
export FLOW_HOME ?= /opt/orfs/flow
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7

# settings shared with the flow, read from its configuration
PART_VT := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' $(PART_CONFIG))
PART_DONT_USE := $(shell sed -n 's/^override export DONT_USE_CELLS *= *//p' $(PART_CONFIG))
PART_RTL := $(addprefix $(PART_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PART_ROOT)/designs/rast_part.json))
PART_SDC := $(PART_ROOT)/constraints/rast_part_func.sdc

# SRAM views without internal power
PART_SRAM_LIBS := $(PART_KIT)/fakeram_256x128_nopower.lib $(PART_KIT)/fakeregfile_64x64_nopower.lib
PART_SRAM_LEFS := $(ASAP7_DIR)/lef/fakeram_256x128.lef $(ASAP7_DIR)/lef/fakeregfile_64x64.lef

$(PART_KIT)/%_nopower.lib: $(ASAP7_DIR)/lib/NLDM/%.lib $(call content_stamp,part_sram_strip,$(PART_ROOT)/flow/common/strip_sram_power.py)
	mkdir -p $(@D)
	python3 $(PART_ROOT)/flow/common/strip_sram_power.py $< $@

.PHONY: part-libs
part-libs: $(PART_SRAM_LIBS)

# synthesis at the slow corner, every flavour of $(PART_VT)
vt_tag = $(patsubst %VT,%,$(1))
PART_LIB_GROUPS := AO INVBUF OA SEQ SIMPLE
PART_SYNTH_LIBS := $(foreach vt,$(PART_VT),$(foreach group,$(PART_LIB_GROUPS),$(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
PART_SYNTH_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(PART_VT),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef) \
	$(PART_SRAM_LEFS)

part_synth_env = SYNTH_TOP=rast_part \
	SYNTH_OUT_DIR=$(1) \
	SYNTH_PARAMS="BLOCK_COLS=$(2)" \
	SYNTH_THREADS=$(PART_THREADS) \
	SYNTH_LIBS="$(PART_SYNTH_LIBS) $(PART_SRAM_LIBS)" \
	SYNTH_LEFS="$(PART_SYNTH_LEFS)" \
	SYNTH_WIRE_RC=$(ASAP7_DIR)/setRC.tcl \
	SYNTH_DONT_USE="$(PART_DONT_USE)" \
	SYNTH_CLOCK_GATE=ICGx1_ASAP7_75t_R \
	SYNTH_FILES="$(PART_RTL)" \
	SYNTH_SDC=$(PART_SDC) \
	SYNTH_SDC_DIR=/opt/signoff

PART_SYNTH_STAMP = $(call content_stamp,part_synth,$(PART_RTL) $(PART_SDC) $(PART_ROOT)/tools/synth.tcl $(PART_CONFIG))

$(PART_BUILD)/synth/rast_part.v: $(PART_SYNTH_STAMP) $(PART_SRAM_LIBS)
	mkdir -p $(@D)
	$(call part_synth_env,$(@D),8) gatesyn --run-record $(@D)/run.json $(PART_ROOT)/tools/synth.tcl > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; exit 1)
	grep -h "FLOW-040\|PROOF-001" $(@D)/synth.log || true
	cat $(@D)/cells.txt

$(PART_BUILD)/synth_cols4/rast_part.v: $(PART_SYNTH_STAMP) $(PART_SRAM_LIBS)
	mkdir -p $(@D)
	$(call part_synth_env,$(@D),4) gatesyn --run-record $(@D)/run.json $(PART_ROOT)/tools/synth.tcl > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; exit 1)
	grep -h "FLOW-040\|PROOF-001" $(@D)/synth.log || true
	cat $(@D)/cells.txt

.PHONY: part-synth part-synth-cols4
part-synth: $(PART_BUILD)/synth/rast_part.v
part-synth-cols4: $(PART_BUILD)/synth_cols4/rast_part.v

# layout: the stock flow on laypnr, from the netlist above
PART_NETLIST ?= $(PART_BUILD)/synth/rast_part.v
PART_RESULTS := $(PART_BUILD)/results/asap7/rast_part/base
PART_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PART_CONFIG) \
	WORK_HOME=$(PART_BUILD) \
	FLOW_VARIANT=base \
	OPENROAD_EXE=/usr/local/bin/laypnr \
	NUM_CORES=$(PART_THREADS) \
	SYNTH_NETLIST_FILES=$(PART_NETLIST) \
	-o $(PART_RESULTS)/1_2_yosys.v -o $(PART_RESULTS)/1_2_yosys.sdc

# laypnr's database as DEF, for the open tools, the floorplan check and sign-off
part_def = printf 'read_db %s\nwrite_def %s\n' $(1) $(2) > $(2).tcl && laypnr -exit $(2).tcl > $(2).log 2>&1

# The flow's synthesis step only copies the netlist and the SDC.
$(PART_RESULTS)/1_synth.odb: $(PART_NETLIST) $(call content_stamp,part_sdc,$(PART_SDC)) $(PART_SRAM_LIBS)
	mkdir -p $(PART_RESULTS)
	cp -p $(PART_NETLIST) $(PART_RESULTS)/1_2_yosys.v
	cp -p $(PART_SDC) $(PART_RESULTS)/1_2_yosys.sdc
	$(PART_FLOW) do-1_synth

.PHONY: part-floorplan part-place part-cts part-route part-final
# The flow does not follow its hook scripts and settings, so a change in any
# of them clears its results from the floorplan on.
$(PART_BUILD)/flow_inputs: $(call content_stamp,part_flow,$(PART_CONFIG) $(wildcard $(PART_ROOT)/flow/part/*.tcl))
	mkdir -p $(PART_RESULTS)
	rm -f $(PART_RESULTS)/[2-6]_* $(PART_RESULTS)/route.guide $(PART_RESULTS)/updated_clks.sdc
	touch $@

# The floorplan SDC is asked for by its file, because the flow's do- copy
# would renew it on every call and so place the design again.
part-floorplan: $(PART_BUILD)/flow_inputs $(PART_RESULTS)/1_synth.odb
	$(PART_FLOW) floorplan
	$(PART_FLOW) $(PART_RESULTS)/2_floorplan.sdc

# Placement ends with the flow's optional setup repair on placement
# parasitics, and its database is the placed partition. The flow's clock tree
# step reads 3_place.odb, so the repaired database is copied over it.
PART_PLACED := $(PART_RESULTS)/3_6_place_repair_timing.odb

part-place: part-floorplan
	$(PART_FLOW) place
	$(PART_FLOW) place_repair_timing
	cp -p $(PART_PLACED) $(PART_RESULTS)/3_place.odb
	$(call part_def,$(PART_PLACED),$(PART_BUILD)/placed.def)

part-cts: part-place
	$(PART_FLOW) cts

# Global routing is judged on its own (overflow, timing) before detailed routing.
.PHONY: part-grt
part-grt: part-cts
	$(PART_FLOW) grt

part-route: part-grt
	$(PART_FLOW) route

part-final: part-route
	$(PART_FLOW) finish
	mkdir -p $(PART_BUILD)/final
	$(call part_def,$(PART_RESULTS)/6_final.odb,$(PART_BUILD)/final/rast_part.def)
	cp -p $(PART_RESULTS)/6_final.gds $(PART_BUILD)/final/rast_part.gds

# Timing views and abstract of the final database: one laypnr session for
# each corner's timing view, with only that corner's libraries loaded, and one
# for the abstract, whose notch is opened afterwards. Each timing view reads
# that corner's SPEF of the partition's sign-off run, so the top is laid out
# and signed off with the views that are delivered; that run comes first. A
# build without it (CI's early checks) names the flow's own SPEF with
# PART_VIEW_PARASITICS=flow.
PART_VIEWS := $(PART_BUILD)/views
PART_SIGNOFF ?= $(PART_ROOT)/build/signoff/rast_part
PART_VIEW_PARASITICS ?= signoff
part_corner_libs = $(foreach vt,$(PART_VT),$(foreach group,$(PART_LIB_GROUPS),$(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*))) $(PART_SRAM_LIBS)
PART_CORNER_ss := SS
PART_CORNER_tt := TT
PART_CORNER_ff := FF
part_view_spef = $(if $(filter flow,$(PART_VIEW_PARASITICS)),$(PART_RESULTS)/6_final.spef,$(PART_SIGNOFF)/parasitics/$(PART_CORNER_$(1)).spef)

$(PART_VIEWS)/rast_part_views.sdc: $(call content_stamp,part_sdc,$(PART_SDC))
	mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $(PART_SDC) > $@

$(PART_SIGNOFF)/report.json:
	@echo "$@ is missing: the partition's layout views need its sign-off run (signoff run signoff/rast_part.toml --out build/signoff/rast_part), or PART_VIEW_PARASITICS=flow"
	@exit 1

# $(1) corner
define part_view
$(PART_VIEWS)/rast_part_$(1).lib: $(PART_RESULTS)/6_final.odb $(PART_VIEWS)/rast_part_views.sdc \
		$(call content_stamp,part_views,$(PART_ROOT)/flow/part/views.tcl) \
		$(if $(filter flow,$(PART_VIEW_PARASITICS)),,$(PART_SIGNOFF)/report.json) \
		$(call content_stamp,part_view_spef_$(1),$(call part_view_spef,$(1)))
	$(if $(filter flow,$(PART_VIEW_PARASITICS)),,test $(PART_SIGNOFF)/report.json -nt $(PART_RESULTS)/6_final.odb || \
		{ echo "$(PART_SIGNOFF) is older than the final database: run the partition's sign-off again"; exit 1; })
	PART_VIEW_CORNER=$(1) PART_VIEW_LIBS="$(call part_corner_libs,$(PART_CORNER_$(1)))" \
		PART_VIEW_DB=$$< PART_VIEW_SDC=$(PART_VIEWS)/rast_part_views.sdc PART_VIEW_LIB=$$@ \
		PART_VIEW_SPEF=$(call part_view_spef,$(1)) \
		laypnr -exit $(PART_ROOT)/flow/part/views.tcl > $(PART_VIEWS)/rast_part_$(1).log 2>&1 \
		|| (tail -20 $(PART_VIEWS)/rast_part_$(1).log; exit 1)
	grep -h "^worst slack" $(PART_VIEWS)/rast_part_$(1).log || true
endef
$(foreach corner,ss tt ff,$(eval $(call part_view,$(corner))))

$(PART_VIEWS)/rast_part.lef: $(PART_RESULTS)/6_final.odb $(call content_stamp,part_abstract,$(PART_ROOT)/flow/part/abstract.tcl $(PART_ROOT)/flow/part/abstract_lef.py)
	mkdir -p $(@D)
	PART_VIEW_DB=$< PART_VIEW_LEF=$(PART_VIEWS)/rast_part_closed.lef \
		laypnr -exit $(PART_ROOT)/flow/part/abstract.tcl > $(PART_VIEWS)/rast_part_lef.log 2>&1 \
		|| (tail -20 $(PART_VIEWS)/rast_part_lef.log; exit 1)
	python3 $(PART_ROOT)/flow/part/abstract_lef.py $(PART_VIEWS)/rast_part_closed.lef $@

.PHONY: part-views
part-views: $(PART_VIEWS)/rast_part.lef $(PART_VIEWS)/rast_part_ss.lib $(PART_VIEWS)/rast_part_tt.lib $(PART_VIEWS)/rast_part_ff.lib

# Delivered timing views
# The top's own views, copied, so integration gets the arcs that the top was
# laid out and signed off with. Views on the flow's SPEF are never delivered.
PART_HANDOFF ?= $(PART_BUILD)/handoff

$(PART_HANDOFF)/rast_part_%.lib: $(PART_VIEWS)/rast_part_%.lib
	$(if $(filter flow,$(PART_VIEW_PARASITICS)),@echo "views on the flow's SPEF are not delivered"; exit 1)
	grep -q "^read $(PART_SIGNOFF)/parasitics/$(PART_CORNER_$*).spef" $(PART_VIEWS)/rast_part_$*.log || \
		{ echo "$< was not written from the sign-off run's SPEF"; exit 1; }
	mkdir -p $(@D)
	cp $< $@

.PHONY: part-handoff-libs
part-handoff-libs: $(PART_HANDOFF)/rast_part_ss.lib $(PART_HANDOFF)/rast_part_tt.lib $(PART_HANDOFF)/rast_part_ff.lib

# floorplan check on the placed DEF, and on the bad cases that the check and
# the abstract step must refuse
.PHONY: part-check-floorplan part-check-floorplan-bad
part-check-floorplan:
	python3 $(PART_ROOT)/scripts/check_floorplan.py --def $(PART_BUILD)/placed.def --stage placed

part-check-floorplan-bad:
	! python3 $(PART_ROOT)/scripts/check_floorplan.py --def $(PART_ROOT)/tests/cases/floorplan/bad_placement.def
	! python3 $(PART_ROOT)/scripts/check_floorplan.py --def $(PART_ROOT)/tests/cases/floorplan/bad_notch.def
	! python3 $(PART_ROOT)/flow/part/abstract_lef.py $(PART_ROOT)/tests/cases/floorplan/bad_abstract.lef /dev/null

# pictures of the placed and the routed partition
.PHONY: part-image part-image-routed
part-image:
	QT_QPA_PLATFORM=offscreen PART_DEF=$(PART_BUILD)/placed.def PART_IMAGE=$(PART_ROOT)/runs/rast_part_placed.png \
		openroad -exit $(PART_ROOT)/flow/part/image.tcl > $(PART_BUILD)/image.log 2>&1 || (tail -20 $(PART_BUILD)/image.log; exit 1)

part-image-routed:
	QT_QPA_PLATFORM=offscreen PART_DEF=$(PART_BUILD)/final/rast_part.def PART_IMAGE=$(PART_ROOT)/runs/rast_part_routed.png \
		openroad -exit $(PART_ROOT)/flow/part/image.tcl > $(PART_BUILD)/image_routed.log 2>&1 || (tail -20 $(PART_BUILD)/image_routed.log; exit 1)

# eqcheck in two steps, each with the scan outputs removed and scan_en held
# at 0: the RTL against the synthesized netlist, with synthesis's stages as
# hints, then the synthesized netlist against the placed one. eqcheck refuses
# paths through links, so it runs in the real folder behind build/.
PART_EQ = $(shell mkdir -p $(PART_BUILD) && readlink -f $(PART_BUILD))/eqcheck
PART_EQ_LIBS := $(PART_SYNTH_LIBS) $(PART_SRAM_LIBS)
comma := ,
empty :=
space := $(empty) $(empty)
part_eq_job = sed -e 's|@LIBERTY@|[$(subst $(space),$(comma) ,$(strip $(foreach lib,$(PART_EQ_LIBS),"$(lib)")))]|' \
	-e 's|@GOLDEN@|$(1)|' -e 's|@CANDIDATE@|$(2)|' -e 's|@COARSE@|$(3)|' -e 's|@HINTS@|$(4)|' \
	$(PART_ROOT)/tools/eqcheck_part.yaml > $(5)
part_eq_netlist = printf '%s\n' 'read_db $(1)' \
		'set block [ord::get_db_block]' \
		'foreach name {scan_out[0] scan_out[1]} { odb::dbBTerm_destroy [$$block findBTerm $$name] }' \
		'write_verilog -remove_cells {TAPCELL*} $(2)' > $(2).tcl && laypnr -exit $(2).tcl > $(2).log 2>&1 \
		|| (tail -20 $(2).log; exit 1)

.PHONY: part-eqcheck
part-eqcheck: $(PART_PLACED) $(PART_RESULTS)/1_synth.odb $(PART_BUILD)/synth/rast_part.v
	rm -rf $(PART_EQ) && mkdir -p $(PART_EQ)/synth/in $(PART_EQ)/layout/in
	gatesyn ref --top rast_part $(addprefix --lib ,$(PART_EQ_LIBS)) -G BLOCK_COLS=8 --remove-port scan_out \
		--findings $(PART_EQ)/ref.findings -o $(PART_EQ)/synth/in/ref.v $(PART_RTL) > $(PART_EQ)/ref.log 2>&1 || (tail -20 $(PART_EQ)/ref.log; exit 1)
	$(call part_eq_netlist,$(PART_RESULTS)/1_synth.odb,$(PART_EQ)/synth/in/synth.v)
	$(call part_eq_netlist,$(PART_PLACED),$(PART_EQ)/layout/in/placed.v)
	cp -r $(PART_BUILD)/synth/stages $(PART_EQ)/synth/in/stages
	cp $(PART_EQ)/synth/in/synth.v $(PART_EQ)/synth/in/ref.v.boxes $(PART_EQ)/layout/in/
	$(call part_eq_job,in/ref.v,in/synth.v,true,['in/stages'],$(PART_EQ)/synth/job.yaml)
	$(call part_eq_job,in/synth.v,in/placed.v,false,[],$(PART_EQ)/layout/job.yaml)
	for step in synth layout; do \
		(cd $(PART_EQ)/$$step && eqcheck --config job.yaml); status=$$?; \
		tail -1 $(PART_EQ)/$$step/eqcheck.log; echo "eqcheck $$step exit $$status"; \
		[ $$status -eq 0 ] || exit $$status; \
	done
