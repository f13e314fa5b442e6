# Hand-off checks: MBIST on the final netlists in poppy, and the views read back in laypnr, sta, KLayout and poppy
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

# Simulation models
# The kit's RVT cell models, with the other flavours mapped onto them by the
# scan script, and the project's SRAM and lane models.
HANDOFF_KIT_MODELS = $(HANDOFF_ASAP7)/verilog/stdcell
HANDOFF_CELL_MODELS = $(addprefix $(HANDOFF_KIT_MODELS)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
HANDOFF_MODELS = $(addprefix $(HANDOFF_ROOT)/,tb/sram_fault_pkg.sv sim/fakeram_256x128.sv sim/fakeregfile_64x64.sv \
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
		$(BIST_TOP_NETLIST) $(or $(3),$(BIST_PART_NETLIST)) $(HANDOFF_MODELS) $(HANDOFF_ROOT)/tb/mbist_tb.sv $(2) > $(1).log 2>&1; \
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

# View read-back
# The views are read where make views leaves them. Another set can be named
# file by file, e.g. the final databases before make views has run.
VIEWS_BUILD = $(HANDOFF_BUILD)/views
VIEWS_CORNERS = ss tt ff
VIEWS_CORNER_ss = SS
VIEWS_CORNER_tt = TT
VIEWS_CORNER_ff = FF
VIEWS_PART_DIR ?= $(HANDOFF_ROOT)/build/part/views
VIEWS_TOP_DIR ?= $(HANDOFF_ROOT)/build/top/views
VIEWS_LANE_DIR ?= $(HANDOFF_ROOT)/views
VIEWS_PART_LEF ?= $(VIEWS_PART_DIR)/rast_part.lef
VIEWS_PART_GDS ?= $(VIEWS_PART_DIR)/rast_part.gds
VIEWS_PART_NETLIST ?= $(VIEWS_PART_DIR)/rast_part.v
VIEWS_PART_SPEF ?= $(VIEWS_PART_DIR)/rast_part.spef
VIEWS_PART_SDC_written ?= $(VIEWS_PART_DIR)/rast_part.sdc
VIEWS_PART_SDC_func ?= $(VIEWS_PART_DIR)/rast_part_func.sdc
VIEWS_PART_SDC_shift ?= $(VIEWS_PART_DIR)/rast_part_shift.sdc
VIEWS_TOP_LEF ?= $(VIEWS_TOP_DIR)/rast_top.lef
VIEWS_TOP_GDS ?= $(VIEWS_TOP_DIR)/rast_top.gds
VIEWS_TOP_NETLIST ?= $(VIEWS_TOP_DIR)/rast_top.v
VIEWS_TOP_SPEF ?= $(VIEWS_TOP_DIR)/rast_top.spef
VIEWS_TOP_SDC_written ?= $(VIEWS_TOP_DIR)/rast_top.sdc
VIEWS_TOP_SDC_func ?= $(VIEWS_TOP_DIR)/rast_top_func.sdc
VIEWS_TOP_SDC_shift ?= $(VIEWS_TOP_DIR)/rast_top_shift.sdc
VIEWS_LANE_LEF ?= $(VIEWS_LANE_DIR)/ser_lane.lef

# The lane's serial outputs have no timing arc and no constraint.
VIEWS_ANALOG = 'ser_p[[]*' 'ser_n[[]*'

views_cell_libs = $(foreach vt,R L SL,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(wildcard $(HANDOFF_ASAP7)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_$(1)_nldm_*.lib*)))
VIEWS_CELL_LEFS = $(HANDOFF_ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(HANDOFF_ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
VIEWS_SRAM_LIBS = $(HANDOFF_ASAP7)/lib/NLDM/fakeram_256x128.lib $(HANDOFF_ASAP7)/lib/NLDM/fakeregfile_64x64.lib

# Every reader leaves its log and its exit status, and check_views.py judges them all.
VIEWS_STEPS = $(foreach corner,$(VIEWS_CORNERS),link_$(corner) abstract_$(corner)) \
	$(foreach level,part top,$(foreach mode,func shift written,timing_$(level)_$(mode))) gds sim

.PHONY: views-check views-read views-check-bad
views-check:
	rm -rf $(VIEWS_BUILD)
	$(MAKE) --no-print-directory -f $(HANDOFF_ROOT)/tools/handoff.mk views-read
	$(PYTHON) $(HANDOFF_ROOT)/scripts/check_views.py --logs $(VIEWS_BUILD) \
		--ports rast_part=$(VIEWS_PART_NETLIST) rast_top=$(VIEWS_TOP_NETLIST) ser_lane=$(HANDOFF_ROOT)/rtl/top/ser_lane.sv \
		--instances rast_part=8 ser_lane=8 --analog $(VIEWS_ANALOG) --out $(VIEWS_BUILD)/summary.txt

views-read: $(foreach step,$(VIEWS_STEPS),$(VIEWS_BUILD)/$(step).status)

# Bad case: a copy of the lane's abstract with cov_ready turned into an
# input. Only the SS link session reads it, so the judge fails on the missing
# logs as well, and it must name that pin.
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

# Partition and lane views linked into the top netlist, one corner a session
$(VIEWS_BUILD)/link_%.status:
	mkdir -p $(@D)
	VIEWS_LEFS="$(VIEWS_CELL_LEFS) $(VIEWS_PART_LEF) $(VIEWS_LANE_LEF)" \
	VIEWS_LIBS="$(call views_cell_libs,$(VIEWS_CORNER_$*)) $(VIEWS_PART_DIR)/rast_part_$*.lib $(VIEWS_LANE_DIR)/ser_lane_$*.lib" \
	VIEWS_CELLS="rast_part ser_lane" VIEWS_NETLIST=$(VIEWS_TOP_NETLIST) VIEWS_TOP=rast_top \
		$(HANDOFF_TIMEOUT) $(LAYPNR) -exit $(HANDOFF_ROOT)/scripts/views_link.tcl > $(@:.status=.log) 2>&1; echo $$? > $@

# The top's own abstract and timing views
$(VIEWS_BUILD)/abstract_%.status:
	mkdir -p $(@D)
	VIEWS_LEFS="$(HANDOFF_ASAP7)/lef/asap7_tech_1x_201209.lef $(VIEWS_TOP_LEF)" VIEWS_LIBS="$(VIEWS_TOP_DIR)/rast_top_$*.lib" \
	VIEWS_CELLS=rast_top VIEWS_NETLIST= VIEWS_TOP= \
		$(HANDOFF_TIMEOUT) $(LAYPNR) -exit $(HANDOFF_ROOT)/scripts/views_link.tcl > $(@:.status=.log) 2>&1; echo $$? > $@

# Netlist, SPEF and each SDC in sta at SS
$(VIEWS_BUILD)/timing_part_%.status:
	mkdir -p $(@D)
	VIEWS_LIBS="$(call views_cell_libs,SS) $(VIEWS_SRAM_LIBS)" VIEWS_NETLIST=$(VIEWS_PART_NETLIST) VIEWS_TOP=rast_part \
	VIEWS_SPEF=$(VIEWS_PART_SPEF) VIEWS_SDC=$(VIEWS_PART_SDC_$*) \
		$(HANDOFF_TIMEOUT) $(STA) -no_init -no_splash -exit $(HANDOFF_ROOT)/scripts/views_timing.tcl > $(@:.status=.log) 2>&1; echo $$? > $@

$(VIEWS_BUILD)/timing_top_%.status:
	mkdir -p $(@D)
	VIEWS_LIBS="$(call views_cell_libs,SS) $(VIEWS_PART_DIR)/rast_part_ss.lib $(VIEWS_LANE_DIR)/ser_lane_ss.lib" \
	VIEWS_NETLIST=$(VIEWS_TOP_NETLIST) VIEWS_TOP=rast_top \
	VIEWS_SPEF=$(VIEWS_TOP_SPEF) VIEWS_SDC=$(VIEWS_TOP_SDC_$*) \
		$(HANDOFF_TIMEOUT) $(STA) -no_init -no_splash -exit $(HANDOFF_ROOT)/scripts/views_timing.tcl > $(@:.status=.log) 2>&1; echo $$? > $@

# GDS of both levels in KLayout
$(VIEWS_BUILD)/gds.status:
	mkdir -p $(@D)
	$(HANDOFF_TIMEOUT) $(PYTHON_EXE) $(HANDOFF_ROOT)/scripts/views_gds.py $(VIEWS_PART_GDS) $(VIEWS_TOP_GDS) \
		--cells rast_part ser_lane fakeram_256x128 fakeregfile_64x64 > $(@:.status=.log) 2>&1; echo $$? > $@

# Both netlists in poppy: the four-state reset run of the project's reset check
$(VIEWS_BUILD)/sim.status:
	mkdir -p $(@D)
	{ $(call handoff_flavours,$(VIEWS_BUILD)/sim/flavours.v,$(VIEWS_TOP_NETLIST),$(VIEWS_PART_NETLIST)) && \
		$(HANDOFF_TIMEOUT) $(HANDOFF_SIM) --top reset_xcheck_tb $(VIEWS_BUILD)/sim/flavours.v $(VIEWS_TOP_NETLIST) $(VIEWS_PART_NETLIST) \
		$(HANDOFF_MODELS) $(HANDOFF_ROOT)/tb/reset_xcheck_tb.sv; } > $(@:.status=.log) 2>&1; echo $$? > $@
