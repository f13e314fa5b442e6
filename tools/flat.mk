# Flat timing of the top with the partition netlist in every copy (laypnr)

FLAT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLAT_LAYPNR ?= /usr/local/bin/laypnr
FLAT_PLATFORM ?= /opt/orfs/flow/platforms/asap7
FLAT_BUILD = $(FLAT_ROOT)/build/flat

# The signed-off layouts: both sign-off runs' netlists and parasitics, the
# partition's delivered timing view, and the top's delivered SDC of each
# corner, whose port budgets are sign-off's
FLAT_TOP_OUT ?= $(FLAT_ROOT)/build/signoff/rast_top
FLAT_PART_OUT ?= $(FLAT_ROOT)/build/signoff/rast_part
FLAT_TOP_NETLIST ?= $(FLAT_TOP_OUT)/layout/final.v
FLAT_PART_NETLIST ?= $(FLAT_PART_OUT)/layout/final.v
FLAT_PART_VIEWS ?= $(FLAT_ROOT)/build/part/handoff
FLAT_TOP_HANDOFF ?= $(FLAT_ROOT)/build/top/handoff
$(foreach corner,SS FF,\
	$(eval FLAT_TOP_SPEF_$(corner) ?= $(FLAT_TOP_OUT)/parasitics/$(corner).spef)\
	$(eval FLAT_PART_SPEF_$(corner) ?= $(FLAT_PART_OUT)/parasitics/$(corner).spef))
FLAT_SDC_SS ?= $(FLAT_TOP_HANDOFF)/rast_top_func_ss.sdc
FLAT_SDC_FF ?= $(FLAT_TOP_HANDOFF)/rast_top_func_ff.sdc
FLAT_SCRIPT = $(FLAT_ROOT)/scripts/flat_timing.tcl
FLAT_COMPARE = $(FLAT_ROOT)/scripts/flat_timing.py
FLAT_BAD = $(FLAT_ROOT)/tests/cases/flat

# Liberty by corner
# The clock gates' arcs lose their 'when' so registers behind a gate held
# open stay timed, as in sign-off. The SRAM views have one corner only.
FLAT_VT = R L SL
flat_seq = $(FLAT_BUILD)/lib/asap7sc7p5t_SEQ_$(1)VT_$(2)_nldm_220123.lib
flat_cells = $(foreach vt,$(FLAT_VT),\
	$(FLAT_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
	$(FLAT_PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(FLAT_PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(FLAT_PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(call flat_seq,$(vt),$(1)))
flat_lower = $(if $(filter SS,$(1)),ss,ff)
FLAT_SRAM_LIBS = $(FLAT_ROOT)/build/kit/fakeram_256x128_nopower.lib $(FLAT_ROOT)/build/kit/fakeregfile_64x64_nopower.lib
flat_view_libs = $(call flat_cells,$(1)) $(FLAT_PART_VIEWS)/rast_part_$(call flat_lower,$(1)).lib $(FLAT_ROOT)/views/ser_lane_$(call flat_lower,$(1)).lib
flat_flat_libs = $(call flat_cells,$(1)) $(FLAT_SRAM_LIBS) $(FLAT_ROOT)/views/ser_lane_$(call flat_lower,$(1)).lib

.PHONY: flat-timing flat-timing-bad

$(FLAT_BUILD)/lib/%.lib: $(FLAT_PLATFORM)/lib/NLDM/%.lib
	mkdir -p $(dir $@)
	sed 's/when : "(ENA) + (!ENA \* SE)";//' $< > $@

# One session per corner and mode, setup at SS and hold at FF
# $(1) corner, $(2) output folder, $(3) SDC files
define flat_session
$(2)/view_$(1).log: $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF_$(1)) $(3) $(FLAT_SCRIPT) $(filter $(FLAT_BUILD)/% $(FLAT_PART_VIEWS)/%,$(call flat_view_libs,$(1)))
	mkdir -p $(2)
	FLAT_MODE=view FLAT_CORNER=$(1) FLAT_OUT=$(2) FLAT_SDC="$(3)" \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(1)) FLAT_LIBS="$(call flat_view_libs,$(1))" \
	$(FLAT_LAYPNR) -threads 1 -exit -no_splash $(FLAT_SCRIPT) > $$@.tmp 2>&1 && mv $$@.tmp $$@ || { tail -5 $$@.tmp; exit 1; }

$(2)/flat_$(1).log: $(2)/view_$(1).log $(FLAT_PART_NETLIST) $(FLAT_PART_SPEF_$(1)) $(filter $(FLAT_BUILD)/%,$(call flat_flat_libs,$(1)))
	FLAT_MODE=flat FLAT_CORNER=$(1) FLAT_OUT=$(2) FLAT_SDC="$(3)" \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(1)) \
	FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) FLAT_PART_SPEF=$(FLAT_PART_SPEF_$(1)) \
	FLAT_LIBS="$(call flat_flat_libs,$(1))" \
	$(FLAT_LAYPNR) -threads 1 -exit -no_splash $(FLAT_SCRIPT) > $$@.tmp 2>&1 && mv $$@.tmp $$@ || { tail -5 $$@.tmp; exit 1; }
endef

$(eval $(call flat_session,SS,$(FLAT_BUILD),$(FLAT_SDC_SS)))
$(eval $(call flat_session,FF,$(FLAT_BUILD),$(FLAT_SDC_FF)))

flat-timing: $(FLAT_BUILD)/flat_SS.log $(FLAT_BUILD)/flat_FF.log
	python3 $(FLAT_COMPARE) $(FLAT_BUILD)

# Bad inputs
# Each must fail with its own message. The tight clock is a real flat run with
# a tighter setup margin read after the functional SDC. The other three are
# copies of the good SS results with a report removed, a row garbled, or the
# session's last line cut. The FF results, whose hold slack is positive, must
# pass to show that the comparison can pass at all.
FLAT_BAD_BUILD = $(FLAT_BUILD)/bad
$(eval $(call flat_session,SS,$(FLAT_BAD_BUILD)/tight_clock,$(FLAT_SDC_SS) $(FLAT_BAD)/tight_clock.sdc))

flat_expect = out=$$(python3 $(FLAT_COMPARE) $(1) --corners $(2)); status=$$?; echo "$$out" | tail -3; \
	if [ $$status -ne $(3) ] || ! echo "$$out" | grep -q "$(4)"; then echo "flat-timing-bad: $(1) gave $$status"; exit 1; fi

flat-timing-bad: $(FLAT_BUILD)/flat_SS.log $(FLAT_BUILD)/flat_FF.log $(FLAT_BAD_BUILD)/tight_clock/flat_SS.log
	rm -rf $(FLAT_BAD_BUILD)/no_report $(FLAT_BAD_BUILD)/garbled $(FLAT_BAD_BUILD)/unfinished
	for case in no_report garbled unfinished; do \
		mkdir -p $(FLAT_BAD_BUILD)/$$case; \
		cp $(FLAT_BUILD)/view_SS.log $(FLAT_BUILD)/flat_SS.log $(FLAT_BUILD)/*_SS_crossing_ends.rpt $(FLAT_BAD_BUILD)/$$case/; \
	done
	rm $(FLAT_BAD_BUILD)/no_report/flat_SS_crossing_ends.rpt
	sed -i '6s/(VIOLATED)/(VIOLATED) x/;6s/(MET)/(MET) x/' $(FLAT_BAD_BUILD)/garbled/flat_SS_crossing_ends.rpt
	sed -i '/^flat_timing done/d' $(FLAT_BAD_BUILD)/unfinished/flat_SS.log
	@$(call flat_expect,$(FLAT_BAD_BUILD)/tight_clock,SS,1,FAIL SS flat setup slack)
	@good=$$(sed -n 's/^flat_timing wns //p' $(FLAT_BUILD)/flat_SS.log); \
	tight=$$(sed -n 's/^flat_timing wns //p' $(FLAT_BAD_BUILD)/tight_clock/flat_SS.log); \
	awk -v good="$$good" -v tight="$$tight" 'BEGIN { exit !(good != "" && tight != "" && tight < good - 200) }' || \
		{ echo "flat-timing-bad: tight clock slack $$tight against $$good"; exit 1; }
	@$(call flat_expect,$(FLAT_BAD_BUILD)/no_report,SS,1,flat_SS_crossing_ends.rpt is missing)
	@$(call flat_expect,$(FLAT_BAD_BUILD)/garbled,SS,1,unparsed line)
	@$(call flat_expect,$(FLAT_BAD_BUILD)/unfinished,SS,1,did not finish)
	@$(call flat_expect,$(FLAT_BUILD),FF,0,PASS)
	@echo "flat-timing-bad: every bad input failed and the FF results passed"
