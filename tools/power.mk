# Power of the three bench workloads, with gate-level activity from poppy and figures from OpenROAD's report_power
# Include from the project Makefile, or run as make -f tools/power.mk TARGET from the project root.

POWER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
POWER_BUILD ?= $(POWER_ROOT)/build/power
FLOW_HOME ?= /opt/orfs/flow
POWER_ASAP7 = $(FLOW_HOME)/platforms/asap7
POPPY ?= poppy
OPENROAD ?= openroad
PYTHON ?= python3
POWER_THREADS ?= 3
# Four states by default. POWER_SIM_ARGS="--two-state=random:1 --two-state-module rast_top"
# runs from a drawn start state in two states instead.
POWER_SIM_ARGS ?=
POWER_RUNS = full_load partial_load idle
POWER_PERIOD_NS = 0.888
POWER_TIME = /usr/bin/time -f '%e s, %M kB'

# Databases, placed until the routed ones exist. For routed figures give
# the final DEFs and their SPEF, and a folder of their own, e.g.
#   make power-part POWER_BUILD=$PWD/build/power/routed POWER_PART_DEF=$PWD/build/part/final/rast_part.def \
#       POWER_PART_SPEF=$PWD/build/part/results/asap7/rast_part/base/6_final.spef
POWER_PART_DEF ?= $(POWER_ROOT)/build/part/placed.def
POWER_PART_SDC ?= $(POWER_ROOT)/constraints/rast_part_func.sdc
POWER_PART_SPEF ?=
POWER_TOP_DEF ?= $(POWER_ROOT)/build/top/place/rast_top.def
POWER_TOP_SDC ?= $(POWER_ROOT)/constraints/rast_top_func.sdc
POWER_TOP_SPEF ?=
POWER_PART_VIEWS ?= $(POWER_ROOT)/build/part/views
POWER_PART_VIEW_LEF ?= $(POWER_PART_VIEWS)/rast_part.lef
POWER_PART_VIEW_LIB ?= $(POWER_PART_VIEWS)/rast_part_tt.lib
# Bench and models, or those of a patched copy of tb and sim
POWER_SOURCES ?= $(POWER_ROOT)

# Libraries and views at TT
POWER_TT_LIBS = $(foreach vt,RVT LVT SLVT,\
	$(POWER_ASAP7)/lib/NLDM/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
	$(POWER_ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
	$(POWER_ASAP7)/lib/NLDM/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
	$(POWER_ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
	$(POWER_ASAP7)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz)
POWER_SRAM_LIBS = $(POWER_ROOT)/build/kit/fakeram_256x128_nopower.lib $(POWER_ROOT)/build/kit/fakeregfile_64x64_nopower.lib
POWER_CELL_LEFS = $(POWER_ASAP7)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(POWER_ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
POWER_PART_LEFS = $(POWER_CELL_LEFS) $(POWER_ASAP7)/lef/fakeram_256x128.lef $(POWER_ASAP7)/lef/fakeregfile_64x64.lef
POWER_TOP_LEFS = $(POWER_CELL_LEFS) $(POWER_PART_VIEW_LEF) $(POWER_ROOT)/views/ser_lane.lef

# Cell models
# poppy leaves the pins of library cells (cell-defined, or with a specify
# block) out of its activity file, so the RVT models are copied without both.
# The other flavours are mapped onto them by the scan script's flavour models.
POWER_KIT_MODELS = $(POWER_ASAP7)/verilog/stdcell
POWER_MODEL_FILES = asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
	asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v
POWER_MODELS = $(addprefix $(POWER_BUILD)/cells/,$(POWER_MODEL_FILES)) $(POWER_KIT_MODELS)/empty.v

$(POWER_BUILD)/cells/%.v: $(POWER_KIT_MODELS)/%.v $(POWER_ROOT)/scripts/power_cells.py
	mkdir -p $(@D)
	$(PYTHON) $(POWER_ROOT)/scripts/power_cells.py $< $@

# Netlists, written from the same DEFs that the power runs read
POWER_NETLISTS = $(POWER_BUILD)/netlist/rast_top.v $(POWER_BUILD)/netlist/rast_part.v

$(POWER_BUILD)/netlist/rast_part.v: $(POWER_PART_DEF) $(POWER_ROOT)/scripts/power_netlist.tcl
	mkdir -p $(@D)
	POWER_LEFS="$(POWER_PART_LEFS)" POWER_DEF=$< POWER_NETLIST=$@ \
		$(OPENROAD) -exit $(POWER_ROOT)/scripts/power_netlist.tcl > $(@D)/rast_part.log 2>&1 || { tail -20 $(@D)/rast_part.log; exit 1; }

$(POWER_BUILD)/netlist/rast_top.v: $(POWER_TOP_DEF) $(POWER_ROOT)/scripts/power_netlist.tcl
	mkdir -p $(@D)
	POWER_LEFS="$(POWER_TOP_LEFS)" POWER_DEF=$< POWER_NETLIST=$@ \
		$(OPENROAD) -exit $(POWER_ROOT)/scripts/power_netlist.tcl > $(@D)/rast_top.log 2>&1 || { tail -20 $(@D)/rast_top.log; exit 1; }

$(POWER_BUILD)/netlist/flavours.v: $(POWER_NETLISTS) $(POWER_MODELS)
	$(PYTHON) $(POWER_ROOT)/scripts/scan_shift_sim.py --flavours-only --top rast_top \
		--netlist $(POWER_BUILD)/netlist/rast_top.v --netlist $(POWER_BUILD)/netlist/rast_part.v \
		--models $(POWER_MODELS) $(addprefix $(POWER_SOURCES)/,sim/fakeram_256x128.sv sim/fakeregfile_64x64.sv sim/ser_lane_model.sv) \
		--out $(@D)

# Activity
# The bench runs unchanged under the wrapper, which opens the window after
# the power-up resets and counts the enabled cycles of every SRAM. poppy's
# --activity-from is in ticks of the finest precision (1 ps), so it gets the
# same start in ps.
POWER_FROM_NS = 200
POWER_BENCH = $(addprefix $(POWER_SOURCES)/,tb/sram_fault_pkg.sv sim/fakeram_256x128.sv sim/fakeregfile_64x64.sv \
	sim/ser_lane_model.sv tb/lane_pkg.sv tb/rast_tb.sv tb/power_wrapper.sv)
POWER_SCOPE = power_wrapper/bench/dut

$(POWER_BUILD)/activity/%/activity.saif: $(POWER_MODELS) $(POWER_BUILD)/netlist/flavours.v $(POWER_NETLISTS) $(POWER_BENCH) \
		$(POWER_ROOT)/scripts/power_saif.py
	mkdir -p $(@D)
	rm -f $@ $(@D)/poppy.saif
	cd $(POWER_ROOT) && $(POWER_TIME) -o $(@D)/time.txt $(POPPY) sim --threads $(POWER_THREADS) $(POWER_SIM_ARGS) --top power_wrapper \
		$(POWER_MODELS) $(POWER_BUILD)/netlist/flavours.v $(POWER_NETLISTS) $(POWER_BENCH) \
		+test=$* +period_ns=$(POWER_PERIOD_NS) +power_from_ns=$(POWER_FROM_NS) \
		--activity $(@D)/poppy.saif --activity-scope $(subst /,.,$(POWER_SCOPE)) --activity-from $(POWER_FROM_NS)000 \
		> $(@D)/sim.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $(@D)/sim.log; then \
		echo "$*: gate-level run failed (exit $$status), see $(@D)/sim.log"; grep -m 5 -e 'BENCH FAIL' -e '^ERROR' -e 'error' $(@D)/sim.log; exit 1; \
	fi
	$(PYTHON) $(POWER_ROOT)/scripts/power_saif.py $(@D)/poppy.saif $@ --scope $(POWER_SCOPE)
	rm -f $(@D)/poppy.saif
	@echo "$*: $$(grep '^POWER WINDOW' $(@D)/sim.log), $$(cat $(@D)/time.txt)"

.PHONY: power-activity power-part power-top power-check power-check-bad
power-activity: $(foreach run,$(POWER_RUNS),$(POWER_BUILD)/activity/$(run)/activity.saif)

# Power of each level
# power_run LEVEL, RUN, LIBS, LEFS, DEF, SDC, SPEF, SCOPES, SRAMS a copy
define power_run
	rm -rf $(POWER_BUILD)/$(1)/$(2) && mkdir -p $(POWER_BUILD)/$(1)/$(2)
	POWER_LIBS="$(3)" POWER_LEFS="$(4)" POWER_DEF=$(5) POWER_SDC=$(6) POWER_SPEF="$(7)" \
		POWER_RC=$(POWER_ASAP7)/setRC.tcl POWER_SCOPES="$(8)" \
		POWER_SAIF=$(POWER_BUILD)/activity/$(2)/activity.saif POWER_OUT=$(POWER_BUILD)/$(1)/$(2) \
		$(POWER_TIME) -o $(POWER_BUILD)/$(1)/$(2)/time.txt \
		$(OPENROAD) -exit $(POWER_ROOT)/scripts/power_report.tcl > $(POWER_BUILD)/$(1)/$(2).log 2>&1 \
		|| { tail -20 $(POWER_BUILD)/$(1)/$(2).log; exit 1; }
	$(PYTHON) $(POWER_ROOT)/scripts/power_summary.py --level $(1) --run $(2) --reports $(POWER_BUILD)/$(1)/$(2) \
		--log $(POWER_BUILD)/activity/$(2)/sim.log --saif $(POWER_BUILD)/activity/$(2)/activity.saif \
		--period-ns $(POWER_PERIOD_NS) --scope-root $(subst /,.,$(POWER_SCOPE)) --srams $(9) \
		--out $(POWER_BUILD)/$(1)/$(2).rpt
	@echo "$(1) $(2): $$(cat $(POWER_BUILD)/$(1)/$(2)/time.txt)"
endef

POWER_PART_SCOPES = $(foreach part,0 1 2 3 4 5 6 7,u_part_$(part) $(POWER_SCOPE)/u_part_$(part))

$(POWER_BUILD)/part/%.rpt: $(POWER_BUILD)/activity/%/activity.saif $(POWER_PART_DEF) $(POWER_PART_SDC) $(POWER_SRAM_LIBS) \
		$(POWER_ROOT)/scripts/power_report.tcl $(POWER_ROOT)/scripts/power_summary.py
	$(call power_run,part,$*,$(POWER_TT_LIBS) $(POWER_SRAM_LIBS),$(POWER_PART_LEFS),$(POWER_PART_DEF),$(POWER_PART_SDC),$(POWER_PART_SPEF),$(POWER_PART_SCOPES),4)

$(POWER_BUILD)/top/%.rpt: $(POWER_BUILD)/activity/%/activity.saif $(POWER_TOP_DEF) $(POWER_TOP_SDC) $(POWER_PART_VIEW_LIB) \
		$(POWER_ROOT)/scripts/power_report.tcl $(POWER_ROOT)/scripts/power_summary.py
	$(call power_run,top,$*,$(POWER_TT_LIBS) $(POWER_PART_VIEW_LIB) $(POWER_ROOT)/views/ser_lane_tt.lib,$(POWER_TOP_LEFS),$(POWER_TOP_DEF),$(POWER_TOP_SDC),$(POWER_TOP_SPEF),rast_top $(POWER_SCOPE),0)

power-part: $(foreach run,$(POWER_RUNS),$(POWER_BUILD)/part/$(run).rpt)
power-top: $(foreach run,$(POWER_RUNS),$(POWER_BUILD)/top/$(run).rpt)

# Targets
power-check:
	$(PYTHON) $(POWER_ROOT)/scripts/power_targets.py --reports $(POWER_BUILD)

# Each case must end with the exit status that it names: 0 for the good case,
# 1 for a missed target, 2 for a cut-off or missing report.
power-check-bad:
	@mkdir -p $(POWER_BUILD); \
	for case in $(POWER_ROOT)/tests/cases/power/*/; do \
		$(PYTHON) $(POWER_ROOT)/scripts/power_targets.py --reports $$case > $(POWER_BUILD)/check_bad.log 2>&1; \
		status=$$?; \
		expected=$$(cat $$case/expected_exit); \
		if [ $$status -ne $$expected ]; then \
			echo "$$(basename $$case): exit $$status, expected $$expected"; cat $(POWER_BUILD)/check_bad.log; exit 1; \
		fi; \
		echo "$$(basename $$case): exit $$status as expected"; grep -e FAIL -e 'power_targets:' $(POWER_BUILD)/check_bad.log | head -n 3; \
	done

# Unknown watch
# A short four-state run of one workload, make power-watch-RUN, stops after
# POWER_WATCH_NS and fails on any unknown at a partition's ports after the
# power-up reset. POWER_WATCH_NETLISTS may name other netlists, top first.
POWER_WATCH_NS ?= 1500
POWER_WATCH_NETLISTS ?= $(POWER_NETLISTS)
POWER_WATCH_BENCH = $(filter-out %/power_wrapper.sv,$(POWER_BENCH)) $(POWER_SOURCES)/tb/unknown_watch.sv

power-watch-%: $(POWER_MODELS) $(POWER_WATCH_NETLISTS) $(POWER_WATCH_BENCH)
	mkdir -p $(POWER_BUILD)/watch/$*
	$(PYTHON) $(POWER_ROOT)/scripts/scan_shift_sim.py --flavours-only --top rast_top \
		$(addprefix --netlist ,$(POWER_WATCH_NETLISTS)) \
		--models $(POWER_MODELS) $(addprefix $(POWER_SOURCES)/,sim/fakeram_256x128.sv sim/fakeregfile_64x64.sv sim/ser_lane_model.sv) \
		--out $(POWER_BUILD)/watch/$* > $(POWER_BUILD)/watch/$*/flavours.log 2>&1 || { cat $(POWER_BUILD)/watch/$*/flavours.log; exit 1; }
	cd $(POWER_ROOT) && $(POWER_TIME) -o $(POWER_BUILD)/watch/$*/time.txt $(POPPY) sim --threads $(POWER_THREADS) --top unknown_watch \
		$(POWER_MODELS) $(POWER_BUILD)/watch/$*/flavours.v $(POWER_WATCH_NETLISTS) $(POWER_WATCH_BENCH) \
		+test=$* +period_ns=$(POWER_PERIOD_NS) +stop_ns=$(POWER_WATCH_NS) > $(POWER_BUILD)/watch/$*/sim.log 2>&1; \
	status=$$?; \
	grep '^unknown' $(POWER_BUILD)/watch/$*/sim.log | head -n 20; \
	grep -e '^stopped' -e '^UNKNOWN WATCH' $(POWER_BUILD)/watch/$*/sim.log; \
	echo "$*: exit $$status, $$(cat $(POWER_BUILD)/watch/$*/time.txt)"; \
	[ $$status -eq 0 ] && tail -n 1 $(POWER_BUILD)/watch/$*/sim.log | grep -qx 'UNKNOWN WATCH PASS'

# The bad case joins the tie of u_part_2's part_id[2] to the scan_out[0] port
# again, as netlists written before the top's ECO renamed that tie's net. It
# must fail on that partition's part_id.
POWER_WATCH_BAD = $(POWER_BUILD)/watch/bad/rast_top.v

.PHONY: power-watch-bad
power-watch-bad: $(POWER_NETLISTS)
	mkdir -p $(dir $(POWER_WATCH_BAD))
	grep -q '^ *wire scan_out_0_tie;$$' $(POWER_BUILD)/netlist/rast_top.v || { echo "power-watch-bad: no net scan_out_0_tie"; exit 1; }
	sed -e '/^ *wire scan_out_0_tie;$$/d' -e 's/scan_out_0_tie/scan_out[0]/g' $(POWER_BUILD)/netlist/rast_top.v > $(POWER_WATCH_BAD)
	! $(MAKE) --no-print-directory -f $(POWER_ROOT)/tools/power.mk power-watch-partial_load POWER_WATCH_NS=1200 \
		POWER_BUILD=$(POWER_BUILD)/watch/bad POWER_WATCH_NETLISTS="$(POWER_WATCH_BAD) $(POWER_BUILD)/netlist/rast_part.v" \
		> $(POWER_BUILD)/watch/bad.log 2>&1
	grep -q '^unknown part_id at .* in unknown_watch\.bench\.dut\.u_part_2\.watch$$' $(POWER_BUILD)/watch/bad.log
	grep -q '^UNKNOWN WATCH FAIL' $(POWER_BUILD)/watch/bad.log
	@echo "power-watch-bad: failed as it must"; grep -m 3 '^unknown' $(POWER_BUILD)/watch/bad.log
