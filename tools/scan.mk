# Scan chain flush and four-state reset check, with netlists from laypnr and benches in poppy

SCAN_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SCAN_BUILD = $(SCAN_ROOT)/build/scan
FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
SCAN_THREADS ?= 2

# The kit's cell models, RVT only. scan_shift_sim.py maps the other flavours onto them.
SCAN_KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELL_MODELS = $(addprefix $(SCAN_KIT_MODELS)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
SCAN_BLACK_BOXES = --black-box fakeram_256x128 --black-box fakeregfile_64x64 --black-box ser_lane
SCAN_SIM = $(POPPY) sim -nospecify --threads $(SCAN_THREADS) --top

# Netlists with stitched chains
# Any netlist can be given instead, e.g. make top-scan-sim TOP_SCAN_NETLIST=... PART_SCAN_NETLIST=...
# The top's layout flow stitches no chains unless its configuration hooks
# flow/top/scan.tcl in, so with TOP_SCAN_STITCH=1 the swap and the stitch are
# run here on a copy of the database.
PART_SCAN_DB ?= $(SCAN_ROOT)/build/part/results/asap7/rast_part/base/3_6_place_repair_timing.odb
PART_SCAN_NETLIST ?= $(SCAN_BUILD)/part/rast_part.v
TOP_SCAN_DB ?= $(SCAN_ROOT)/build/top/place/rast_top.odb
TOP_SCAN_NETLIST ?= $(SCAN_BUILD)/top/rast_top.v
TOP_SCAN_STITCH ?= 1
TOP_SYNC_FIRST_STAGE ?= *stages[[]0[]]*

$(SCAN_BUILD)/part/rast_part.v: $(PART_SCAN_DB)
	mkdir -p $(@D)
	printf '%s\n' 'read_db $<' 'write_verilog $@' > $(@D)/netlist.tcl
	$(LAYPNR) -exit $(@D)/netlist.tcl > $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; exit 1; }

$(SCAN_BUILD)/top/rast_top.v: $(TOP_SCAN_DB) $(SCAN_ROOT)/flow/top/scan.tcl
	mkdir -p $(@D)
	printf '%s\n' 'read_db $<' \
		$(if $(filter 1,$(TOP_SCAN_STITCH)),'source $(SCAN_ROOT)/flow/top/scan.tcl' 'source $(SCAN_ROOT)/flow/top/scan.tcl' 'write_db $(@D)/rast_top.odb') \
		'write_verilog $@' > $(@D)/netlist.tcl
	TOP_SYNC_FIRST_STAGE='$(TOP_SYNC_FIRST_STAGE)' $(LAYPNR) -exit $(@D)/netlist.tcl > $(@D)/netlist.log 2>&1 \
		|| { tail -20 $(@D)/netlist.log; exit 1; }
	grep '^Scan:' $(@D)/netlist.log || true

# Chain flush
# scan_flush RUN, TOP, NETLISTS, HOLDS: trace the chains, write the bench and
# run it. Only exit 0 with the pass line as the last word passes.
define scan_flush
	rm -rf $(SCAN_BUILD)/$(1) && mkdir -p $(SCAN_BUILD)/$(1)
	python3 $(SCAN_ROOT)/scripts/scan_shift_sim.py --top $(2) $(foreach netlist,$(3),--netlist $(netlist)) \
		--models $(SCAN_CELL_MODELS) $(SCAN_BLACK_BOXES) $(4) --out $(SCAN_BUILD)/$(1) \
		> $(SCAN_BUILD)/$(1)/trace.log 2>&1; status=$$?; cat $(SCAN_BUILD)/$(1)/trace.log; exit $$status
	cd $(SCAN_BUILD)/$(1) && $(SCAN_SIM) scan_shift_tb -f files.f > sim.log 2>&1; status=$$?; \
		grep -e '^chain' -e '^SCAN' -e '^ERROR' $(SCAN_BUILD)/$(1)/sim.log | head -n 40; \
		[ $$status -eq 0 ] && tail -n 1 $(SCAN_BUILD)/$(1)/sim.log | grep -q '^SCAN SHIFT PASS'
endef

.PHONY: part-scan-sim top-scan-sim scan-sim-bad
part-scan-sim: $(PART_SCAN_NETLIST)
	$(call scan_flush,part_flush,rast_part,$(PART_SCAN_NETLIST),--hold rst_n=1)

# The partition netlist sits under the top, so its chains are flushed there too.
top-scan-sim: $(TOP_SCAN_NETLIST) $(PART_SCAN_NETLIST)
	$(call scan_flush,top_flush,rast_top,$(TOP_SCAN_NETLIST) $(PART_SCAN_NETLIST),--hold rst_n=1 --hold presetn=1)

# Bad cases: each copy of the partition netlist has one fault, and its run
# must fail with the verdict named after it.
SCAN_BAD_CASES = swap:SCAN_TRACE_FAIL cut:SCAN_TRACE_FAIL enable:SCAN_SHIFT_FAIL

scan-sim-bad: $(PART_SCAN_NETLIST)
	@mkdir -p $(SCAN_BUILD)/bad
	@for case in $(SCAN_BAD_CASES); do \
		fault=$${case%%:*}; verdict=$$(echo $${case#*:} | tr _ ' '); \
		python3 $(SCAN_ROOT)/tests/cases/scan/break_chain.py $$fault $(PART_SCAN_NETLIST) $(SCAN_BUILD)/bad/$$fault.v || exit 1; \
		if $(MAKE) --no-print-directory -f $(SCAN_ROOT)/tools/scan.mk scan-bad-run SCAN_BAD=$$fault \
			> $(SCAN_BUILD)/bad/$$fault.log 2>&1; then \
			echo "$$fault: passed, but must fail"; exit 1; \
		fi; \
		if ! grep -q "^$$verdict" $(SCAN_BUILD)/bad/$$fault.log; then \
			echo "$$fault: failed without '$$verdict'"; tail -n 5 $(SCAN_BUILD)/bad/$$fault.log; exit 1; \
		fi; \
		echo "$$fault: failed as it must"; grep -e '^problem' -e '^SCAN' -e 'mismatches$$' $(SCAN_BUILD)/bad/$$fault.log | grep -v ' 0 mismatches' | head -n 3; \
	done

.PHONY: scan-bad-run
scan-bad-run:
	$(call scan_flush,bad/$(SCAN_BAD)_flush,rast_part,$(SCAN_BUILD)/bad/$(SCAN_BAD).v,--hold rst_n=1)

# Four-state reset check
# The RTL run takes the bench's own file list without its top. The netlist
# run puts the top and partition netlists in place of the RTL.
# SCAN_SOURCES may name a patched copy of rtl, tb and sim.
SCAN_SOURCES ?= $(SCAN_ROOT)
XCHECK_BENCH = $(SCAN_SOURCES)/tb/reset_xcheck_tb.sv
XCHECK_MODELS = $(addprefix $(SCAN_SOURCES)/,$(filter-out rtl/% tb/rast_tb.sv tb/top_gate_probe.sv,$(shell cat $(SCAN_SOURCES)/tb/files.f)))
XCHECK_RTL = $(addprefix $(SCAN_SOURCES)/,$(filter-out tb/rast_tb.sv tb/top_gate_probe.sv,$(shell cat $(SCAN_SOURCES)/tb/files.f)))
XCHECK_NETLIST ?= $(SCAN_ROOT)/build/top/synth/rast_top.v
XCHECK_PART_NETLIST ?= $(SCAN_ROOT)/build/part/synth/rast_part.v
XCHECK_ARGS ?=

# xcheck_run RUN, SOURCES: run the bench and pass only on exit 0 with the pass line last
define xcheck_run
	mkdir -p $(SCAN_BUILD)/$(1)
	$(SCAN_SIM) reset_xcheck_tb $(2) $(XCHECK_BENCH) $(XCHECK_ARGS) > $(SCAN_BUILD)/$(1)/sim.log 2>&1; status=$$?; \
		grep -e '^unknown' -e 'cycles checked' -e '^RESET' -e '^ERROR' -e 'error:' $(SCAN_BUILD)/$(1)/sim.log | head -n 20; \
		[ $$status -eq 0 ] && tail -n 1 $(SCAN_BUILD)/$(1)/sim.log | grep -q '^RESET XCHECK PASS'
endef

.PHONY: xcheck-rtl xcheck-netlist xcheck-bad
xcheck-rtl:
	$(call xcheck_run,xcheck_rtl,$(XCHECK_RTL) -v $(SCAN_KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v)

xcheck-netlist: $(XCHECK_NETLIST) $(XCHECK_PART_NETLIST)
	mkdir -p $(SCAN_BUILD)/xcheck_netlist
	python3 $(SCAN_ROOT)/scripts/scan_shift_sim.py --flavours-only --top rast_top \
		--netlist $(XCHECK_NETLIST) --netlist $(XCHECK_PART_NETLIST) \
		--models $(SCAN_CELL_MODELS) $(filter %.sv,$(XCHECK_MODELS)) --out $(SCAN_BUILD)/xcheck_netlist
	$(call xcheck_run,xcheck_netlist,$(addprefix -v ,$(SCAN_CELL_MODELS)) $(SCAN_BUILD)/xcheck_netlist/flavours.v \
		$(XCHECK_NETLIST) $(XCHECK_PART_NETLIST) $(XCHECK_MODELS))

# With rst_n never asserted, the run must fail on unknown outputs.
xcheck-bad:
	! $(MAKE) --no-print-directory -f $(SCAN_ROOT)/tools/scan.mk xcheck-rtl XCHECK_ARGS=+hold_off=rst_n \
		SCAN_BUILD=$(SCAN_BUILD)/bad > $(SCAN_BUILD)/xcheck_bad.log 2>&1
	grep -q '^unknown' $(SCAN_BUILD)/xcheck_bad.log
	grep -q '^RESET XCHECK FAIL' $(SCAN_BUILD)/xcheck_bad.log
	@echo "xcheck-bad: failed as it must"; grep -m 3 '^unknown' $(SCAN_BUILD)/xcheck_bad.log
