# Testbench in Verilator (two-state) and in poppy (four-state)

SIM_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
VERILATOR ?= verilator
POPPY ?= poppy
SIM_PERIOD_NS ?= 0.888
SIM_THREADS ?= 2

SIM_BUILD = $(SIM_ROOT)/build/sim
SIM_FILES = $(SIM_ROOT)/tb/files.f
SIM_SOURCES = $(addprefix $(SIM_ROOT)/,$(shell cat $(SIM_FILES)))
# The kit's sequential cell models hold the ICG behind clk_gate
SIM_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_RUNS = full_load partial_load idle random fill_rule overflow backpressure resets apb errors mbist clock_gate

# A run's verdict: the last line that is not one of Verilator's closing lines
SIM_VERDICT = grep -v -e '^- ' -e '^[[:space:]]*$$' $(1) | tail -n 1 | grep -qx 'BENCH PASS'

# Pattern rules are never searched for phony targets, so the runs hang on FORCE instead
.PHONY: bench bench4 FORCE
FORCE:

# Verilator: make bench, or make bench-RUN for one run
$(SIM_BUILD)/verilator/bench: $(SIM_SOURCES) $(SIM_FILES) $(SIM_ROOT)/tools/sim.mk
	mkdir -p $(SIM_BUILD)/verilator
	cd $(SIM_ROOT) && $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		--x-initial unique --x-assign unique --top-module rast_tb -f $(SIM_FILES) $(SIM_CELLS) \
		--Mdir $(SIM_BUILD)/verilator/obj -o $(SIM_BUILD)/verilator/bench \
		-j $(SIM_THREADS) -CFLAGS -O1 > $(SIM_BUILD)/verilator/build.log 2>&1 \
		|| (tail -n 20 $(SIM_BUILD)/verilator/build.log; exit 1)

bench-%: $(SIM_BUILD)/verilator/bench FORCE
	@cd $(SIM_ROOT) && $(SIM_BUILD)/verilator/bench +test=$* +period_ns=$(SIM_PERIOD_NS) \
		> $(SIM_BUILD)/verilator/$*.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && $(call SIM_VERDICT,$(SIM_BUILD)/verilator/$*.log); then \
		echo "$*: BENCH PASS"; \
	else \
		echo "$*: failed (exit $$status), see $(SIM_BUILD)/verilator/$*.log"; \
		grep -e 'BENCH FAIL' -e '^ERROR' $(SIM_BUILD)/verilator/$*.log | head -n 5; \
		exit 1; \
	fi

bench:
	@failed=0; \
	for run in $(SIM_RUNS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-$$run || failed=$$((failed + 1)); \
	done; \
	echo "$$failed of $(words $(SIM_RUNS)) runs failed"; \
	[ $$failed -eq 0 ]

# poppy: make bench4, or make bench4-RUN. It compiles on every call, which
# takes well under a second.
bench4-%: FORCE
	@mkdir -p $(SIM_BUILD)/poppy
	@cd $(SIM_ROOT) && $(POPPY) sim -f $(SIM_FILES) $(SIM_CELLS) --top rast_tb \
		+test=$* +period_ns=$(SIM_PERIOD_NS) > $(SIM_BUILD)/poppy/$*.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && $(call SIM_VERDICT,$(SIM_BUILD)/poppy/$*.log); then \
		echo "$*: BENCH PASS"; \
	else \
		echo "$*: failed (exit $$status), see $(SIM_BUILD)/poppy/$*.log"; \
		grep -e 'BENCH FAIL' -e '^ERROR' $(SIM_BUILD)/poppy/$*.log | head -n 5; \
		exit 1; \
	fi

bench4:
	@failed=0; \
	for run in $(SIM_RUNS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench4-$$run || failed=$$((failed + 1)); \
	done; \
	echo "$$failed of $(words $(SIM_RUNS)) runs failed"; \
	[ $$failed -eq 0 ]
