# Hand-off: the delivered views, MBIST on the final netlists in poppy, and the views read back in laypnr, sta, KLayout and poppy
# Include from the project Makefile, or run as make -f tools/handoff.mk TARGET from the project root.

HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
HANDOFF_BUILD ?= $(HANDOFF_ROOT)/build/handoff
FLOW_HOME ?= /opt/orfs/flow
HANDOFF_ASAP7 = $(FLOW_HOME)/platforms/asap7
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
STA ?= sta
PYTHON ?= python3
PYTHON_EXE ?= python3
HANDOFF_THREADS ?= 2
HANDOFF_TIME = /usr/bin/time -f '%e s, %M kB'
# A reader that hangs ends with exit status 124, which fails its check.
HANDOFF_TIMEOUT = timeout 1800
# Benches and models, or those of a patched copy of tb and sim
HANDOFF_SOURCES ?= $(HANDOFF_ROOT)

# Simulation models
# The kit's RVT cell models, with the other flavours mapped onto them by the
# scan script, and the project's SRAM and lane models.
HANDOFF_KIT_MODELS = $(HANDOFF_ASAP7)/verilog/stdcell
HANDOFF_CELL_MODELS = $(addprefix $(HANDOFF_KIT_MODELS)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
HANDOFF_MODELS = $(addprefix $(HANDOFF_SOURCES)/,tb/sram_fault_pkg.sv sim/fakeram_256x128.sv sim/fakeregfile_64x64.sv \
	sim/ser_lane_model.sv tb/lane_pkg.sv)
HANDOFF_SIM = $(POPPY) sim -nospecify --threads $(HANDOFF_THREADS) $(addprefix -v ,$(HANDOFF_CELL_MODELS))

# handoff_flavours OUT, TOP NETLIST, PARTITION NETLIST
handoff_flavours = mkdir -p $(dir $(1)) && $(PYTHON) $(HANDOFF_ROOT)/scripts/scan_shift_sim.py --flavours-only --top rast_top \
	--netlist $(2) --netlist $(3) --models $(HANDOFF_CELL_MODELS) $(filter %.sv,$(HANDOFF_MODELS)) --out $(dir $(1))

# MBIST
# The sign-off run's final netlists are the default. Any other pair can be
# given, e.g. make bist-final BIST_TOP_NETLIST=... BIST_PART_NETLIST=...
BIST_TOP_NETLIST ?= $(HANDOFF_ROOT)/build/signoff/rast_top/layout/final.v
BIST_PART_NETLIST ?= $(HANDOFF_ROOT)/build/signoff/rast_part/layout/final.v
BIST_FAULT ?= $(HANDOFF_ROOT)/tests/cases/bist/stuck_cell.txt
BIST_BAD_FAULT = $(HANDOFF_ROOT)/tests/cases/bist/bad_sram.txt
BIST_CASES = part7_list0 part7_list1 part7_cov0 part7_cov1 part0_cov0 stuck_cell
BIST_BUILD = $(HANDOFF_BUILD)/bist

$(BIST_BUILD)/flavours.v: $(BIST_TOP_NETLIST) $(BIST_PART_NETLIST)
	$(call handoff_flavours,$@,$(BIST_TOP_NETLIST),$(BIST_PART_NETLIST))

# bist_run RUN, PLUSARGS[, PARTITION NETLIST]: one MBIST over APB, passing only on exit 0 with the pass line last
define bist_run
	cd $(BIST_BUILD) && $(HANDOFF_TIME) -o $(1).time $(HANDOFF_TIMEOUT) $(HANDOFF_SIM) --top mbist_tb flavours.v \
		$(BIST_TOP_NETLIST) $(or $(3),$(BIST_PART_NETLIST)) $(HANDOFF_MODELS) $(HANDOFF_SOURCES)/tb/mbist_tb.sv $(2) > $(1).log 2>&1; \
	status=$$?; \
	grep -e '^stuck' -e '^MBIST' -e '^BIST' -e '^core' -e '^ERROR' -e 'error' $(1).log | head -n 12; \
	echo "$(1): exit $$status, $$(cat $(1).time)"; \
	[ $$status -eq 0 ] && tail -n 1 $(1).log | grep -qx 'MBIST PASS'
endef

.PHONY: bist-final bist-final-fault bist-final-faults bist-final-bad
bist-final: $(BIST_BUILD)/flavours.v
	$(call bist_run,pass,)

bist-final-fault: $(BIST_BUILD)/flavours.v
	$(call bist_run,fault,+fault=$(BIST_FAULT))

# Every case of BIST_CASES, one simulation at a time
bist-final-faults: $(BIST_BUILD)/flavours.v
	@passed=0; failed=0; \
	for case in $(BIST_CASES); do \
		if { $(call bist_run,fault_$$case,+fault=$(HANDOFF_ROOT)/tests/cases/bist/$$case.txt); }; then \
			passed=$$((passed + 1)); echo "$$case: PASS"; \
		else \
			failed=$$((failed + 1)); echo "$$case: FAIL"; \
		fi; \
	done; \
	echo "bist-final-faults: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Bad cases: the stuck cell with no failure expected, a case file that names
# no SRAM of a partition, the stuck cell planted only after MBIST, and a
# partition netlist that lacks the SRAM a case names. Each run must fail with
# its own message.
BIST_BAD_RUNS = bad_expect bad_file bad_late bad_model
bist-final-bad: $(BIST_BUILD)/flavours.v
	! { $(call bist_run,bad_expect,+fault=$(BIST_FAULT) +expect_fail_part=00); } > $(BIST_BUILD)/bad_expect.out
	grep -q '^MBIST FAIL: STATUS after MBIST' $(BIST_BUILD)/bad_expect.log
	! { $(call bist_run,bad_file,+fault=$(BIST_BAD_FAULT)); } > $(BIST_BUILD)/bad_file.out
	grep -q '^MBIST FAIL: fault file .*unknown SRAM' $(BIST_BUILD)/bad_file.log
	! { $(call bist_run,bad_late,+fault=$(BIST_FAULT) +plant_late); } > $(BIST_BUILD)/bad_late.out
	grep -q '^MBIST FAIL: stuck cell in partition 5 list1 word 171: 0 of 0 reads' $(BIST_BUILD)/bad_late.log
	grep -q '^ fakeregfile_64x64 \\g_cov\[1\]\.u_sram\.u_ram ' $(BIST_PART_NETLIST)
	sed '/^ fakeregfile_64x64 \\g_cov\[1\]\.u_sram\.u_ram /,/));$$/d' $(BIST_PART_NETLIST) > $(BIST_BUILD)/no_cov1.v
	! grep -q 'g_cov\[1\]\.u_sram\.u_ram ' $(BIST_BUILD)/no_cov1.v
	! { $(call bist_run,bad_model,+fault=$(HANDOFF_ROOT)/tests/cases/bist/part7_cov1.txt,$(BIST_BUILD)/no_cov1.v); } \
		> $(BIST_BUILD)/bad_model.out
	grep -q '^MBIST FAIL: partition 7 has no SRAM model cov1 in the netlist' $(BIST_BUILD)/bad_model.log
	@echo "bist-final-bad: all four runs failed as they must"; cd $(BIST_BUILD) && grep '^MBIST FAIL' $(addsuffix .log,$(BIST_BAD_RUNS))

# A bench that also reads BIST_FAIL_SRAM must fail when a stuck cell in
# partition 7's cov1 (bit 31) is expected in its list0 (bit 28), which leaves
# BIST_FAIL_PART as expected.
.PHONY: bist-final-bad-sram
bist-final-bad-sram: $(BIST_BUILD)/flavours.v
	! { $(call bist_run,bad_sram,+fault=$(HANDOFF_ROOT)/tests/cases/bist/part7_cov1.txt +expect_fail_sram=10000000); } \
		> $(BIST_BUILD)/bad_sram.out
	grep -q '^BIST_FAIL 1, BIST_FAIL_PART 80 as expected' $(BIST_BUILD)/bad_sram.log
	grep '^MBIST FAIL: BIST_FAIL_SRAM after MBIST 80000000, expected 10000000' $(BIST_BUILD)/bad_sram.log
	@echo "bist-final-bad-sram: failed on the register as it must"

# Delivered views
# make views gathers each level's set into its delivery folder: GDS, LEF,
# netlist, and the Liberty, SPEF and SDC of every corner, the SDC also of
# each mode. SPEF and netlist are the sign-off run's. The layout's own views
# under build/part/views and build/top/views stay as the top's flow and
# sign-off read them.
HANDOFF_part ?= $(HANDOFF_ROOT)/build/part/handoff
HANDOFF_top ?= $(HANDOFF_ROOT)/build/top/handoff
HANDOFF_SIGNOFF_part ?= $(HANDOFF_ROOT)/build/signoff/rast_part
HANDOFF_SIGNOFF_top ?= $(HANDOFF_ROOT)/build/signoff/rast_top
HANDOFF_GDS_part ?= $(HANDOFF_ROOT)/build/part/final/rast_part.gds
HANDOFF_GDS_top ?= $(HANDOFF_ROOT)/build/top/final/rast_top.gds
HANDOFF_LEF_part ?= $(HANDOFF_ROOT)/build/part/views/rast_part.lef
HANDOFF_LEF_top ?= $(HANDOFF_ROOT)/build/top/views/rast_top.lef
HANDOFF_LEVELS = part top
VIEWS_CORNERS = ss tt ff
VIEWS_MODES = func shift
VIEWS_CORNER_ss = SS
VIEWS_CORNER_tt = TT
VIEWS_CORNER_ff = FF

# One file of each group and flavour, the oldest, as sign-off reads them: the
# kit also has a later SIMPLE RVT FF file.
views_cell_libs = $(foreach vt,R L SL,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(firstword $(wildcard $(HANDOFF_ASAP7)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_$(1)_nldm_*.lib*))))
VIEWS_CELL_LEFS = $(HANDOFF_ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(HANDOFF_ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
VIEWS_SRAM_LIBS = $(HANDOFF_ASAP7)/lib/NLDM/fakeram_256x128.lib $(HANDOFF_ASAP7)/lib/NLDM/fakeregfile_64x64.lib
VIEWS_LANE_DIR ?= $(HANDOFF_ROOT)/views

# Timing libraries of a level at a corner: the kit's cells, and the SRAMs or
# the partition's hand-off view and the lane
handoff_libs_part = $(call views_cell_libs,$(VIEWS_CORNER_$(1))) $(VIEWS_SRAM_LIBS)
handoff_libs_top = $(call views_cell_libs,$(VIEWS_CORNER_$(1))) $(2)/rast_part_$(1).lib $(VIEWS_LANE_DIR)/ser_lane_$(1).lib

# The constraints as a sign-off run applied them, under timing/MODE/CORNER/
HANDOFF_APPLIED ?= effective.sdc

# Copies from the layout and the sign-off run
# Each copy follows the sign-off run, which judged that layout. The layout's
# own files are not prerequisites, so that make views never starts the layout.
define handoff_copies
$(HANDOFF_$(1))/rast_$(1).gds: $(HANDOFF_SIGNOFF_$(1))/report.json
	mkdir -p $$(@D) && cp $(HANDOFF_GDS_$(1)) $$@
$(HANDOFF_$(1))/rast_$(1).lef: $(HANDOFF_SIGNOFF_$(1))/report.json
	mkdir -p $$(@D) && cp $(HANDOFF_LEF_$(1)) $$@
$(HANDOFF_$(1))/rast_$(1).v: $(HANDOFF_SIGNOFF_$(1))/report.json
	mkdir -p $$(@D) && cp $(HANDOFF_SIGNOFF_$(1))/layout/final.v $$@
$(foreach corner,$(VIEWS_CORNERS),
$(HANDOFF_$(1))/rast_$(1)_$(corner).spef: $(HANDOFF_SIGNOFF_$(1))/report.json
	mkdir -p $$(@D) && cp $(HANDOFF_SIGNOFF_$(1))/parasitics/$(VIEWS_CORNER_$(corner)).spef $$@)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_copies,$(level))))

# Constraints that each delivered SDC starts from, one file a level and mode
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(VIEWS_MODES),\
	$(eval HANDOFF_SDC_SOURCE_$(level)_$(mode) ?= $(HANDOFF_ROOT)/constraints/rast_$(level)_$(mode).sdc)))

# Delivered SDC: LEVEL, MODE, CORNER
# The session reads the delivered netlist and SPEF, and takes the reference of
# each clock from the constraints as the sign-off run applied them. The run is
# named in the SDC by its report's checksum.
define handoff_sdc
$(HANDOFF_$(1))/rast_$(1)_$(2)_$(3).sdc: $(HANDOFF_SDC_SOURCE_$(1)_$(2)) $(HANDOFF_$(1))/rast_$(1).v \
		$(HANDOFF_$(1))/rast_$(1)_$(3).spef $(filter $(HANDOFF_ROOT)/build/%,$(call handoff_libs_$(1),$(3),$(HANDOFF_part))) \
		$(HANDOFF_SIGNOFF_$(1))/report.json $(HANDOFF_ROOT)/scripts/views_sdc.tcl $(HANDOFF_ROOT)/scripts/views_case.tcl
	mkdir -p $$(@D)/logs
	VIEWS_SDC_TOP=rast_$(1) VIEWS_SDC_MODE=$(2) VIEWS_SDC_CORNER=$(3) VIEWS_SDC_SOURCE=$$< VIEWS_SDC_OUT=$$@ \
	VIEWS_SDC_LIBS="$(call handoff_libs_$(1),$(3),$(HANDOFF_part))" \
	VIEWS_SDC_NETLIST=$(HANDOFF_$(1))/rast_$(1).v VIEWS_SDC_SPEF=$(HANDOFF_$(1))/rast_$(1)_$(3).spef \
	VIEWS_SDC_APPLIED=$(HANDOFF_SIGNOFF_$(1))/timing/$(2)/$(VIEWS_CORNER_$(3))/$(HANDOFF_APPLIED) \
	VIEWS_SDC_RUN="rast_$(1), report.json sha256 $$$$(sha256sum $(HANDOFF_SIGNOFF_$(1))/report.json | cut -c 1-12)" \
		$(HANDOFF_TIMEOUT) $(STA) -threads $(HANDOFF_THREADS) -no_init -no_splash -exit $(HANDOFF_ROOT)/scripts/views_sdc.tcl \
		> $$(@D)/logs/rast_$(1)_$(2)_$(3)_sdc.log 2>&1 || { tail -20 $$(@D)/logs/rast_$(1)_$(2)_$(3)_sdc.log; rm -f $$@; exit 1; }
	grep '^views_sdc:' $$(@D)/logs/rast_$(1)_$(2)_$(3)_sdc.log
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
	$(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

handoff_files = $(addprefix $(HANDOFF_$(1))/rast_$(1),.gds .lef .v $(foreach corner,$(VIEWS_CORNERS),_$(corner).spef \
	$(foreach mode,$(VIEWS_MODES),_$(mode)_$(corner).sdc)))
.PHONY: handoff-part-files handoff-top-files
handoff-part-files: $(call handoff_files,part)
handoff-top-files: $(call handoff_files,top)

# View read-back
# The views are read where make views leaves them. Another set can be named
# file by file, e.g. VIEWS_PART_NETLIST=... VIEWS_PART_SPEF_ss=...
VIEWS_BUILD = $(HANDOFF_BUILD)/views
# Readers side by side, each with HANDOFF_THREADS
VIEWS_JOBS ?= 2
VIEWS_PART_DIR ?= $(HANDOFF_part)
VIEWS_TOP_DIR ?= $(HANDOFF_top)
VIEWS_PART_LEF ?= $(VIEWS_PART_DIR)/rast_part.lef
VIEWS_PART_GDS ?= $(VIEWS_PART_DIR)/rast_part.gds
VIEWS_PART_NETLIST ?= $(VIEWS_PART_DIR)/rast_part.v
VIEWS_TOP_LEF ?= $(VIEWS_TOP_DIR)/rast_top.lef
VIEWS_TOP_GDS ?= $(VIEWS_TOP_DIR)/rast_top.gds
VIEWS_TOP_NETLIST ?= $(VIEWS_TOP_DIR)/rast_top.v
VIEWS_LANE_LEF ?= $(VIEWS_LANE_DIR)/ser_lane.lef
$(foreach corner,$(VIEWS_CORNERS),\
	$(eval VIEWS_PART_SPEF_$(corner) ?= $(VIEWS_PART_DIR)/rast_part_$(corner).spef)\
	$(eval VIEWS_TOP_SPEF_$(corner) ?= $(VIEWS_TOP_DIR)/rast_top_$(corner).spef)\
	$(foreach mode,$(VIEWS_MODES),\
		$(eval VIEWS_PART_SDC_$(mode)_$(corner) ?= $(VIEWS_PART_DIR)/rast_part_$(mode)_$(corner).sdc)\
		$(eval VIEWS_TOP_SDC_$(mode)_$(corner) ?= $(VIEWS_TOP_DIR)/rast_top_$(mode)_$(corner).sdc)))

# The lane's serial outputs have no timing arc and no constraint.
VIEWS_ANALOG = 'ser_p[[]*' 'ser_n[[]*'

# The delivered SDC names no tool.
VIEWS_TOOL_WORDS = gatesyn laypnr poppy eqcheck signoff openroad opensta yosys

# Slack against sign-off's, in ps: the derivation is in the integration notes
VIEWS_TOLERANCE = part=0.01 top_ss=17 top_tt=11 top_ff=8

# Registers of the release 1.0 shift-mode misses, reported for the record
VIEWS_PROBES_top = u_wake.vertex_wake* u_wake_reset*

# Every reader leaves its log and its exit status, and check_views.py judges them all.
VIEWS_STEPS = $(foreach corner,$(VIEWS_CORNERS),link_$(corner) abstract_$(corner) lib_delta_$(corner)) \
	$(foreach level,part top,$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),timing_$(level)_$(mode)_$(corner)))) gds sim

VIEWS_JUDGE = $(PYTHON) $(HANDOFF_ROOT)/scripts/check_views.py \
	--ports rast_part=$(VIEWS_PART_NETLIST) rast_top=$(VIEWS_TOP_NETLIST) ser_lane=$(HANDOFF_ROOT)/rtl/top/ser_lane.sv \
	--instances rast_part=8 ser_lane=8 --analog $(VIEWS_ANALOG) --tool-words $(VIEWS_TOOL_WORDS) \
	--sdc $(foreach level,part top,$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
		$(level)_$(mode)_$(corner)=$(VIEWS_$(if $(filter part,$(level)),PART,TOP)_SDC_$(mode)_$(corner))))) \
	--spef $(foreach corner,$(VIEWS_CORNERS),part_$(corner)=$(VIEWS_PART_SPEF_$(corner)) top_$(corner)=$(VIEWS_TOP_SPEF_$(corner))) \
	--tolerance $(VIEWS_TOLERANCE)
VIEWS_SIGNOFF = part=$(HANDOFF_SIGNOFF_part)/report.json top=$(HANDOFF_SIGNOFF_top)/report.json

.PHONY: views-check views-read views-check-bad
views-check:
	rm -rf $(VIEWS_BUILD)
	$(MAKE) --no-print-directory -j $(VIEWS_JOBS) -f $(HANDOFF_ROOT)/tools/handoff.mk views-read
	$(VIEWS_JUDGE) --logs $(VIEWS_BUILD) --signoff $(VIEWS_SIGNOFF) --out $(VIEWS_BUILD)/summary.txt

views-read: $(foreach step,$(VIEWS_STEPS),$(VIEWS_BUILD)/$(step).status)

# Bad cases
# A copy of the lane's abstract with cov_ready turned into an input: only the
# SS link session reads it, so the judge fails on the missing logs as well,
# and it must name that pin. The others reuse the logs of the last
# views-check and must each fail on their own fault: the committed SDCs in
# place of the delivered ones, a delivered set without its TT SPEF, a
# sign-off figure moved past the tolerance, the partition's shift mode read
# with test_mode's constant back on the port, and a delivered partition view
# of the wrong corner (TT for SS), whose arcs change by more than the top's
# tolerance.
VIEWS_BAD = $(HANDOFF_BUILD)/views_bad

views-check-bad:
	rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	sed '/PIN cov_ready/,/END cov_ready/s/DIRECTION OUTPUT/DIRECTION INPUT/' $(VIEWS_LANE_LEF) > $(VIEWS_BAD)/ser_lane.lef
	! cmp -s $(VIEWS_LANE_LEF) $(VIEWS_BAD)/ser_lane.lef
	$(MAKE) --no-print-directory -f $(HANDOFF_ROOT)/tools/handoff.mk $(VIEWS_BAD)/link_ss.status \
		VIEWS_BUILD=$(VIEWS_BAD) VIEWS_LANE_LEF=$(VIEWS_BAD)/ser_lane.lef VIEWS_TOP_NETLIST=
	! $(PYTHON) $(HANDOFF_ROOT)/scripts/check_views.py --logs $(VIEWS_BAD) \
		--ports ser_lane=$(HANDOFF_ROOT)/rtl/top/ser_lane.sv > $(VIEWS_BAD)/judge.log 2>&1
	grep "^problem: link_ss: lef pins of ser_lane .* 1 with another direction \['cov_ready'\]" $(VIEWS_BAD)/judge.log
	@echo "views-check-bad: failed on the turned pin as it must"
	test -f $(VIEWS_BUILD)/summary.txt
	! $(VIEWS_JUDGE) --logs $(VIEWS_BUILD) --signoff $(VIEWS_SIGNOFF) \
		--sdc part_shift_ss=$(HANDOFF_ROOT)/constraints/rast_part_shift.sdc top_func_ff=$(HANDOFF_ROOT)/constraints/rast_top_func.sdc \
		> $(VIEWS_BAD)/committed_sdc.log 2>&1
	grep "^problem: sdc part_shift_ss: sources" $(VIEWS_BAD)/committed_sdc.log
	grep "^problem: sdc part_shift_ss: names a tool" $(VIEWS_BAD)/committed_sdc.log
	grep "^problem: sdc top_func_ff: unresolved" $(VIEWS_BAD)/committed_sdc.log
	@echo "views-check-bad: failed on the committed SDCs as it must"
	! $(VIEWS_JUDGE) --logs $(VIEWS_BUILD) --signoff $(VIEWS_SIGNOFF) --spef part_tt=$(VIEWS_BAD)/rast_part_tt.spef \
		> $(VIEWS_BAD)/no_spef.log 2>&1
	grep "^problem: spef part_tt: no file" $(VIEWS_BAD)/no_spef.log
	@echo "views-check-bad: failed on the missing SPEF as it must"
	$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
		report["figures"]["setup_slack_func_SS_ns"] += 2 * float(sys.argv[3]) / 1000; \
		json.dump(report, open(sys.argv[2], "w"))' $(HANDOFF_SIGNOFF_part)/report.json $(VIEWS_BAD)/part_report.json 0.01
	! $(VIEWS_JUDGE) --logs $(VIEWS_BUILD) --signoff part=$(VIEWS_BAD)/part_report.json top=$(HANDOFF_SIGNOFF_top)/report.json \
		> $(VIEWS_BAD)/moved_slack.log 2>&1
	grep "^problem: timing_part_func_ss: worst setup slack .* from sign-off's" $(VIEWS_BAD)/moved_slack.log
	@echo "views-check-bad: failed on the moved sign-off figure as it must"
	sed '/^set_case_analysis [01] \[get_pins {$$/,/^}\]$$/d' $(VIEWS_PART_SDC_shift_ss) > $(VIEWS_BAD)/rast_part_shift_ss.sdc
	echo 'set_case_analysis 1 [get_ports test_mode]' >> $(VIEWS_BAD)/rast_part_shift_ss.sdc
	$(MAKE) --no-print-directory -f $(HANDOFF_ROOT)/tools/handoff.mk $(VIEWS_BAD)/timing_part_shift_ss.status \
		VIEWS_BUILD=$(VIEWS_BAD) VIEWS_PART_SDC_shift_ss=$(VIEWS_BAD)/rast_part_shift_ss.sdc
	mkdir -p $(VIEWS_BAD)/port_case && cp $(VIEWS_BUILD)/*.log $(VIEWS_BUILD)/*.status $(VIEWS_BAD)/port_case/
	cp $(VIEWS_BAD)/timing_part_shift_ss.log $(VIEWS_BAD)/timing_part_shift_ss.status $(VIEWS_BAD)/port_case/
	! $(VIEWS_JUDGE) --logs $(VIEWS_BAD)/port_case --signoff $(VIEWS_SIGNOFF) > $(VIEWS_BAD)/port_case.log 2>&1
	grep "^problem: timing_part_shift_ss: [0-9]* unconstrained endpoints" $(VIEWS_BAD)/port_case.log
	grep "^problem: timing_part_shift_ss: case analysis .* [1-9][0-9]* differences" $(VIEWS_BAD)/port_case.log
	@echo "views-check-bad: failed on test_mode's constant on the port as it must"
	mkdir -p $(VIEWS_BAD)/wrong_corner && cp $(VIEWS_BUILD)/*.log $(VIEWS_BUILD)/*.status $(VIEWS_BAD)/wrong_corner/
	$(PYTHON) $(HANDOFF_ROOT)/scripts/views_lib_delta.py $(VIEWS_LAYOUT_PART_DIR)/rast_part_ss.lib $(VIEWS_PART_DIR)/rast_part_tt.lib \
		> $(VIEWS_BAD)/wrong_corner/lib_delta_ss.log 2>&1; echo $$? > $(VIEWS_BAD)/wrong_corner/lib_delta_ss.status
	! $(VIEWS_JUDGE) --logs $(VIEWS_BAD)/wrong_corner --signoff $(VIEWS_SIGNOFF) > $(VIEWS_BAD)/wrong_corner.log 2>&1
	grep "^problem: lib_delta_ss: the top's tolerance 17 ps is below" $(VIEWS_BAD)/wrong_corner.log
	@echo "views-check-bad: failed on a partition view of the wrong corner as it must"

# Partition and lane views linked into the top netlist, one corner a session
$(VIEWS_BUILD)/link_%.status:
	mkdir -p $(@D)
	VIEWS_LEFS="$(VIEWS_CELL_LEFS) $(VIEWS_PART_LEF) $(VIEWS_LANE_LEF)" \
	VIEWS_LIBS="$(call views_cell_libs,$(VIEWS_CORNER_$*)) $(VIEWS_PART_DIR)/rast_part_$*.lib $(VIEWS_LANE_DIR)/ser_lane_$*.lib" \
	VIEWS_CELLS="rast_part ser_lane" VIEWS_NETLIST=$(VIEWS_TOP_NETLIST) VIEWS_TOP=rast_top \
		$(HANDOFF_TIMEOUT) $(LAYPNR) -exit $(HANDOFF_ROOT)/scripts/views_link.tcl > $(@:.status=.log) 2>&1; echo $$? > $@

# The partition's hand-off views against the layout's, which the top's sign-off read
VIEWS_LAYOUT_PART_DIR ?= $(HANDOFF_ROOT)/build/part/views

$(VIEWS_BUILD)/lib_delta_%.status:
	mkdir -p $(@D)
	$(PYTHON) $(HANDOFF_ROOT)/scripts/views_lib_delta.py $(VIEWS_LAYOUT_PART_DIR)/rast_part_$*.lib $(VIEWS_PART_DIR)/rast_part_$*.lib \
		> $(@:.status=.log) 2>&1; echo $$? > $@

# The top's own abstract and timing views
$(VIEWS_BUILD)/abstract_%.status:
	mkdir -p $(@D)
	VIEWS_LEFS="$(HANDOFF_ASAP7)/lef/asap7_tech_1x_201209.lef $(VIEWS_TOP_LEF)" VIEWS_LIBS="$(VIEWS_TOP_DIR)/rast_top_$*.lib" \
	VIEWS_CELLS=rast_top VIEWS_NETLIST= VIEWS_TOP= \
		$(HANDOFF_TIMEOUT) $(LAYPNR) -exit $(HANDOFF_ROOT)/scripts/views_link.tcl > $(@:.status=.log) 2>&1; echo $$? > $@

# Netlist, SPEF and SDC of each mode and corner in sta, with the committed
# constraints of the mode as the reference for the case analysis
views_mode = $(word 1,$(subst _, ,$(1)))
views_corner = $(word 2,$(subst _, ,$(1)))

$(VIEWS_BUILD)/timing_part_%.status:
	mkdir -p $(@D)
	VIEWS_LIBS="$(call handoff_libs_part,$(call views_corner,$*))" VIEWS_NETLIST=$(VIEWS_PART_NETLIST) VIEWS_TOP=rast_part \
	VIEWS_SPEF=$(VIEWS_PART_SPEF_$(call views_corner,$*)) VIEWS_SDC=$(VIEWS_PART_SDC_$*) \
	VIEWS_CASE_SOURCE=$(HANDOFF_SDC_SOURCE_part_$(call views_mode,$*)) \
		$(HANDOFF_TIMEOUT) $(STA) -threads $(HANDOFF_THREADS) -no_init -no_splash -exit $(HANDOFF_ROOT)/scripts/views_timing.tcl \
		> $(@:.status=.log) 2>&1; echo $$? > $@

$(VIEWS_BUILD)/timing_top_%.status:
	mkdir -p $(@D)
	VIEWS_LIBS="$(call handoff_libs_top,$(call views_corner,$*),$(VIEWS_PART_DIR))" VIEWS_NETLIST=$(VIEWS_TOP_NETLIST) VIEWS_TOP=rast_top \
	VIEWS_SPEF=$(VIEWS_TOP_SPEF_$(call views_corner,$*)) VIEWS_SDC=$(VIEWS_TOP_SDC_$*) VIEWS_PROBES="$(VIEWS_PROBES_top)" \
	VIEWS_CASE_SOURCE=$(HANDOFF_SDC_SOURCE_top_$(call views_mode,$*)) \
		$(HANDOFF_TIMEOUT) $(STA) -threads $(HANDOFF_THREADS) -no_init -no_splash -exit $(HANDOFF_ROOT)/scripts/views_timing.tcl \
		> $(@:.status=.log) 2>&1; echo $$? > $@

# GDS of both levels in KLayout
# Every shape must lie inside its level's LEF outline, and every kit and
# partition cell must be defined once and hold the shapes of its own GDS.
VIEWS_KIT_GDS = $(foreach vt,R L SL,$(HANDOFF_ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
VIEWS_GDS_CHECKS = --cells rast_part ser_lane fakeram_256x128 fakeregfile_64x64 \
	--outline rast_part=$(VIEWS_PART_LEF) rast_top=$(VIEWS_TOP_LEF) --kit $(VIEWS_KIT_GDS) --block $(VIEWS_PART_GDS)

$(VIEWS_BUILD)/gds.status:
	mkdir -p $(@D)
	$(HANDOFF_TIMEOUT) $(PYTHON_EXE) $(HANDOFF_ROOT)/scripts/views_gds.py $(VIEWS_PART_GDS) $(VIEWS_TOP_GDS) \
		$(VIEWS_GDS_CHECKS) > $(@:.status=.log) 2>&1; echo $$? > $@

# Bad cases: copies of the top's GDS with one box moved 1 um below the
# outline, with the shapes of a kit cell added again as the stock merge did,
# and with that cell's structure written twice. The GDS step must fail on
# each copy with the problem planted in it, which the top's own GDS must not
# show.
VIEWS_GDS_BAD = $(HANDOFF_BUILD)/views_gds_bad
VIEWS_GDS_BAD_CELL ?= BUFx2_ASAP7_75t_R
VIEWS_GDS_BAD_outside = shapes of rast_top reach up to 1[0-9][0-9][0-9] nm outside its outline
VIEWS_GDS_BAD_shapes = kit cell $(VIEWS_GDS_BAD_CELL) differs from .*: layer .* shapes against
VIEWS_GDS_BAD_structure = structure $(VIEWS_GDS_BAD_CELL) is defined 2 times

define views_gds_bad_case
	$(PYTHON_EXE) $(HANDOFF_ROOT)/scripts/gds_faults.py $(VIEWS_TOP_GDS) --fault $(1) --cell $(VIEWS_GDS_BAD_CELL) \
		--out $(VIEWS_GDS_BAD)/$(1).gds
	! $(HANDOFF_TIMEOUT) $(PYTHON_EXE) $(HANDOFF_ROOT)/scripts/views_gds.py $(VIEWS_GDS_BAD)/$(1).gds $(VIEWS_GDS_CHECKS) \
		> $(VIEWS_GDS_BAD)/$(1).log 2>&1
	grep '^ERROR: gds .*$(VIEWS_GDS_BAD_$(1))' $(VIEWS_GDS_BAD)/$(1).log
	! grep '$(VIEWS_GDS_BAD_$(1))' $(VIEWS_GDS_BAD)/good.log
endef

.PHONY: views-gds-bad
views-gds-bad:
	rm -rf $(VIEWS_GDS_BAD) && mkdir -p $(VIEWS_GDS_BAD)
	$(HANDOFF_TIMEOUT) $(PYTHON_EXE) $(HANDOFF_ROOT)/scripts/views_gds.py $(VIEWS_TOP_GDS) $(VIEWS_GDS_CHECKS) \
		> $(VIEWS_GDS_BAD)/good.log 2>&1; echo "good copy: exit $$?"
	tail -n 1 $(VIEWS_GDS_BAD)/good.log | grep -qx 'views: done'
	$(call views_gds_bad_case,outside)
	$(call views_gds_bad_case,shapes)
	$(call views_gds_bad_case,structure)
	@echo "views-gds-bad: the GDS step failed on all three bad copies as it must"

# Both netlists in poppy: the four-state reset run of the project's reset check
$(VIEWS_BUILD)/sim.status:
	mkdir -p $(@D)
	{ $(call handoff_flavours,$(VIEWS_BUILD)/sim/flavours.v,$(VIEWS_TOP_NETLIST),$(VIEWS_PART_NETLIST)) && \
		$(HANDOFF_TIMEOUT) $(HANDOFF_SIM) --top reset_xcheck_tb $(VIEWS_BUILD)/sim/flavours.v $(VIEWS_TOP_NETLIST) $(VIEWS_PART_NETLIST) \
		$(HANDOFF_MODELS) $(HANDOFF_SOURCES)/tb/reset_xcheck_tb.sv; } > $(@:.status=.log) 2>&1; echo $$? > $@
