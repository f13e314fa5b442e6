# Cerussite-RAST
# The tool-specific rules live in tools/*.mk, and this file strings the
# stages together.

.DEFAULT_GOAL := all
SHELL := /bin/bash
PYTHON ?= python3
PYTHON_EXE ?= python3

include tools/sim.mk
include tools/part.mk
include tools/top.mk
include tools/ci.mk
include tools/scan.mk
include tools/power.mk
include tools/flat.mk
include tools/handoff.mk

.PHONY: all cases test-model bench-all ci ci-model ci-function ci-part ci-checks ci-early signoff

all: part-place top-place

# reference model and generated cases
cases:
	$(PYTHON) model/gen_cases.py

test-model:
	$(PYTHON) -m pytest -q tests

bench-all: bench bench4

# continuous integration
ci: ci-model ci-function ci-part ci-checks ci-early
	@echo "ci: every step passed"

ci-model: test-model

ci-function:
	signoff run signoff/rast_part.toml --only lock,design,bench,mutants --out build/signoff/ci_part_function
	signoff run signoff/rast_top.toml --only lock,design,bench,mutants --out build/signoff/ci_top_function

ci-part: part-place part-check-flow part-check-flow-bad part-check-floorplan part-check-floorplan-bad part-equivalence

# The project's own checks, each also on a bad input that must fail
ci-checks: part-place
	$(PYTHON) scripts/check_ser_lane.py views/ser_lane_ss.lib
	! $(PYTHON) scripts/check_ser_lane.py tests/cases/ser_lane/ser_lane_ss_short_setup.lib
	$(MAKE) --no-print-directory xcheck-rtl xcheck-bad part-scan-sim scan-sim-bad power-check-bad vt-share-bad

# The top is synthesized against the partition's views, so the partition
# goes on from its placement to the finish stage first. With no sign-off run
# of the partition here, its views carry the flow's SPEF.
ci-early: part-place
	$(MAKE) --no-print-directory part-final
	$(MAKE) --no-print-directory part-views top-synth top-check-lanes-bad PART_VIEW_PARASITICS=flow
	signoff run signoff/rast_part.toml --early $(PART_BUILD)/placed.def --out build/signoff/ci_part_early
	signoff run signoff/rast_top.toml --early $(TOP_NETLIST) --out build/signoff/ci_top_early

# Lanes in their partitions' notches, judged against the L of the partition's
# abstract rather than its rectangle
TOP_LANES_PART_LEF ?= build/part/views/rast_part.lef
TOP_LANES_DEF ?= build/top/final/rast_top.def
TOP_LANE_CHECK = $(PYTHON) scripts/check_top_lanes.py --part-lef $(TOP_LANES_PART_LEF) --lane-lef views/ser_lane.lef
.PHONY: top-check-lanes top-check-lanes-bad
top-check-lanes:
	$(TOP_LANE_CHECK) --def $(TOP_LANES_DEF)

top-check-lanes-bad:
	$(TOP_LANE_CHECK) --def tests/cases/floorplan/bad_top_lane.def; test $$? -eq 1

# Every n-well of the merged top GDS holds a tap, inside the partitions too.
# The bad cases strip the top's taps, then one partition's taps, then all of
# one partition's cells, each from a copy. The first two must leave every
# island of that level untapped and no other.
TOP_WELLS_GDS ?= build/top/final/rast_top.gds
TOP_WELLS_BUILD ?= build/top/wells
TOP_WELLS_DEF ?= build/top/final/rast_top.def
TOP_WELL_CHECK = $(PYTHON_EXE) scripts/check_top_wells.py --def $(TOP_WELLS_DEF) --black-box ser_lane
top_wells_only = awk -v level=$(1) '/ n-well islands, / {total = $$5} $$1 == level {islands = $$2; bad = $$4} \
	END {exit !(islands > 0 && bad == islands && total == bad)}' $(2)
.PHONY: top-check-wells top-check-wells-bad
top-check-wells:
	$(TOP_WELL_CHECK) $(TOP_WELLS_GDS)

top-check-wells-bad:
	mkdir -p $(TOP_WELLS_BUILD)
	$(TOP_WELL_CHECK) $(TOP_WELLS_GDS) --strip taps --where top -o $(TOP_WELLS_BUILD)/no_top_taps.gds
	$(TOP_WELL_CHECK) $(TOP_WELLS_BUILD)/no_top_taps.gds | tee $(TOP_WELLS_BUILD)/no_top_taps.log; test $${PIPESTATUS[0]} -eq 1
	$(call top_wells_only,top,$(TOP_WELLS_BUILD)/no_top_taps.log)
	$(TOP_WELL_CHECK) $(TOP_WELLS_GDS) --strip taps --where u_part_3 -o $(TOP_WELLS_BUILD)/no_part_taps.gds
	$(TOP_WELL_CHECK) $(TOP_WELLS_BUILD)/no_part_taps.gds | tee $(TOP_WELLS_BUILD)/no_part_taps.log; test $${PIPESTATUS[0]} -eq 1
	$(call top_wells_only,u_part_3,$(TOP_WELLS_BUILD)/no_part_taps.log)
	$(TOP_WELL_CHECK) $(TOP_WELLS_GDS) --strip cells --where u_part_5 -o $(TOP_WELLS_BUILD)/no_part_cells.gds
	$(TOP_WELL_CHECK) $(TOP_WELLS_BUILD)/no_part_cells.gds | tee $(TOP_WELLS_BUILD)/no_part_cells.log; test $${PIPESTATUS[0]} -eq 1
	grep -q 'u_part_5 (rast_part_no_cells) holds no n-well' $(TOP_WELLS_BUILD)/no_part_cells.log

# SLVT share of the logic cells in each level's final netlist, at most 32%.
# The bad case is a netlist with three SLVT cells of four.
VT_SHARE = $(PYTHON) scripts/vt_share.py
VT_SHARE_PART ?= build/part/results/asap7/rast_part/base/6_final.v
VT_SHARE_TOP ?= build/top/orfs/results/asap7/rast_top/base/6_final.v
.PHONY: vt-share vt-share-bad
vt-share:
	$(VT_SHARE) $(VT_SHARE_PART) --max-slvt-pct 32
	$(VT_SHARE) $(VT_SHARE_TOP) --max-slvt-pct 32

vt-share-bad:
	$(VT_SHARE) tests/cases/floorplan/bad_vt_share.v --max-slvt-pct 32; test $$? -eq 1

# Surviving mutants of sign-off's draws (runs/mutants-1.rst, runs/mutants-2.rst)
# The bench runs that kill mutants 25 and 8 must fail on an RTL copy with the
# mutant and pass on the RTL. The proofs include cases that must fail.
.PHONY: mutant-probe mutant-proofs
mutant-probe:
	tests/mutant_probe.sh base clock_gate resets
	tests/mutant_probe.sh 25 clock_gate; test $$? -eq 1
	tests/mutant_probe.sh 8 resets; test $$? -eq 1

mutant-proofs:
	tests/mutant_equiv.sh

# Whole sign-off of both levels from a clean checkout, then the project's own
# checks on the final netlists. The partition's sign-off run comes before its
# views, which carry that run's SPEF, and the top is laid out with them. Every
# step runs, and the target fails at the end if any of them failed.
PART_FINAL_RESULTS = $(CURDIR)/build/part/results/asap7/rast_part/base
POWER_FINAL = POWER_BUILD=$(CURDIR)/build/power/final \
	POWER_PART_DEF=$(CURDIR)/build/part/final/rast_part.def POWER_PART_SPEF=$(PART_FINAL_RESULTS)/6_final.spef \
	POWER_TOP_DEF=$(CURDIR)/build/top/final/rast_top.def POWER_TOP_SPEF=$(CURDIR)/build/top/final/rast_top.spef

SIGNOFF_STEPS = \
	"$(MAKE) --no-print-directory part-final" \
	"signoff run signoff/rast_part.toml --out build/signoff/rast_part" \
	"$(MAKE) --no-print-directory part-views" \
	"$(MAKE) --no-print-directory top-final" \
	"signoff run signoff/rast_top.toml --out build/signoff/rast_top" \
	"$(MAKE) --no-print-directory part-scan-sim PART_SCAN_NETLIST=$(CURDIR)/build/signoff/rast_part/layout/final.v" \
	"$(MAKE) --no-print-directory top-check-lanes" \
	"$(MAKE) --no-print-directory top-check-wells" \
	"$(MAKE) --no-print-directory top-scan-sim TOP_SCAN_NETLIST=$(CURDIR)/build/signoff/rast_top/layout/final.v PART_SCAN_NETLIST=$(CURDIR)/build/signoff/rast_part/layout/final.v" \
	"$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(CURDIR)/build/signoff/rast_top/layout/final.v XCHECK_PART_NETLIST=$(CURDIR)/build/signoff/rast_part/layout/final.v" \
	"$(MAKE) --no-print-directory vt-share" \
	"$(MAKE) --no-print-directory views-check-final" \
	"$(MAKE) --no-print-directory flat-timing" \
	"$(MAKE) --no-print-directory -j 3 power-activity power-part power-top $(POWER_FINAL)" \
	"$(MAKE) --no-print-directory power-check $(POWER_FINAL)"

signoff:
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
		echo "== $$step"; \
		sh -c "$$step" || { echo "FAILED: $$step"; failed=$$((failed + 1)); }; \
	done; \
	echo "$$failed sign-off steps failed"; \
	[ $$failed -eq 0 ]

# Hand-off views: GDS, LEF, netlist, and Liberty, SPEF and SDC of every
# corner, into build/part/handoff and build/top/handoff. The Liberty, SPEF,
# netlist and SDC come from the sign-off runs, so make signoff goes first.
.PHONY: views part-handoff top-handoff
views: part-handoff top-handoff

part-handoff: part-views part-handoff-libs
	$(MAKE) --no-print-directory handoff-part-files

top-handoff: part-handoff top-views top-handoff-libs
	$(MAKE) --no-print-directory handoff-top-files

# The delivered set read from where make views takes its copies: the sign-off
# runs' netlists and SPEF and the layouts' GDS and LEF, with the hand-off
# Liberty and SDCs
VIEWS_FINAL = VIEWS_PART_GDS=$(HANDOFF_GDS_part) VIEWS_PART_LEF=$(HANDOFF_LEF_part) \
	VIEWS_PART_NETLIST=$(HANDOFF_SIGNOFF_part)/layout/final.v \
	VIEWS_TOP_GDS=$(HANDOFF_GDS_top) VIEWS_TOP_LEF=$(HANDOFF_LEF_top) \
	VIEWS_TOP_NETLIST=$(HANDOFF_SIGNOFF_top)/layout/final.v \
	$(foreach corner,ss tt ff,VIEWS_PART_SPEF_$(corner)=$(HANDOFF_SIGNOFF_part)/parasitics/$(VIEWS_CORNER_$(corner)).spef \
		VIEWS_TOP_SPEF_$(corner)=$(HANDOFF_SIGNOFF_top)/parasitics/$(VIEWS_CORNER_$(corner)).spef)

.PHONY: views-check-final
views-check-final: views
	$(MAKE) --no-print-directory views-check $(VIEWS_FINAL)

# Timing exceptions of the top by endpoint
# Setup at SS and hold at FF are read in both modes, with each exception
# taken out alone in turn. The functional sessions also need a timed path
# from the spine's column reset stages to every partition and lane reset pin.
# TOP_EXCEPTIONS_NETLIST times a synthesized netlist with ideal clocks in
# place of the routed layout. Every session runs, and the target fails at the
# end if one of them failed.
TOP_EXCEPTIONS ?= $(TOP_BUILD)/exceptions
TOP_EXCEPTIONS_DEF ?= $(TOP_BUILD)/final/rast_top.def
TOP_EXCEPTIONS_SPEF ?= $(TOP_BUILD)/final/rast_top.spef
TOP_EXCEPTIONS_NETLIST ?=
TOP_EXCEPTIONS_THREADS ?= 2
TOP_EXCEPTIONS_RESET = EXCEPTIONS_RESET_FROM='u_spine.reset_column*' EXCEPTIONS_RESET_TO='u_part_*/rst_n u_lane_*/rst_n'

# top_exceptions_run MODE, CORNER, OUTPUT FOLDER, SDC FILES, NETLIST, more settings
define top_exceptions_run
	@mkdir -p $(3)
	@echo "exceptions $(1) $(2) into $(3)"
	@EXCEPTIONS_OUT=$(3) EXCEPTIONS_TAG=$(1)_$(2) EXCEPTIONS_SDC="$(4)" \
	EXCEPTIONS_LIBS="$(call flat_view_libs,$(2))" EXCEPTIONS_LEFS="$(TOP_LEFS)" \
	EXCEPTIONS_DEF="$(if $(5),,$(TOP_EXCEPTIONS_DEF))" EXCEPTIONS_SPEF="$(TOP_EXCEPTIONS_SPEF)" EXCEPTIONS_NETLIST="$(5)" $(6) \
	$(OPENROAD) -threads $(TOP_EXCEPTIONS_THREADS) -exit -no_splash scripts/top_exceptions.tcl > $(3)/$(1)_$(2).log 2>&1 || true
	@grep '^top_exceptions' $(3)/$(1)_$(2).log
endef

define top_exceptions_session
.PHONY: top-exceptions-$(1)-$(2)
top-exceptions-$(1)-$(2): $(filter $(FLAT_BUILD)/%,$(call flat_view_libs,$(2)))
	$(call top_exceptions_run,$(1),$(2),$(TOP_EXCEPTIONS),constraints/rast_top_$(1).sdc,$(TOP_EXCEPTIONS_NETLIST),$(3))
	@tail -1 $(TOP_EXCEPTIONS)/$(1)_$(2).log | grep -q '^top_exceptions done$$$$'
endef

$(eval $(call top_exceptions_session,func,SS,$(TOP_EXCEPTIONS_RESET)))
$(eval $(call top_exceptions_session,func,FF,$(TOP_EXCEPTIONS_RESET)))
$(eval $(call top_exceptions_session,shift,SS,))
$(eval $(call top_exceptions_session,shift,FF,))

.PHONY: top-exceptions top-exceptions-bad
top-exceptions:
	@failed=0; \
	for session in func-SS func-FF shift-SS shift-FF; do \
		echo "== $$session"; \
		$(MAKE) --no-print-directory top-exceptions-$$session || { echo "FAILED: $$session"; failed=$$((failed + 1)); }; \
	done; \
	echo "$$failed exception sessions failed"; \
	[ $$failed -eq 0 ]

# Bad input
# The synthesized netlist is timed under the functional constraints and two
# more exceptions, one that hides partition 3's reset (a false path inside
# clk) and one that covers nothing. The session must fail, and name both.
TOP_EXCEPTIONS_BAD = $(TOP_EXCEPTIONS)/bad
top-exceptions-bad: $(TOP_NETLIST) $(filter $(FLAT_BUILD)/%,$(call flat_view_libs,SS))
	mkdir -p $(TOP_EXCEPTIONS_BAD)
	printf '%s\n' 'set_false_path -to [get_pins u_part_3/rst_n]' \
		'set_false_path -from [get_ports scan_en] -to [get_ports vtx_ready]' > $(TOP_EXCEPTIONS_BAD)/extra.sdc
	$(call top_exceptions_run,func,SS,$(TOP_EXCEPTIONS_BAD),constraints/rast_top_func.sdc $(TOP_EXCEPTIONS_BAD)/extra.sdc,$(TOP_NETLIST),$(TOP_EXCEPTIONS_RESET))
	! tail -1 $(TOP_EXCEPTIONS_BAD)/func_SS.log | grep -q '^top_exceptions done$$'
	grep -q 'FAIL reset check: no timed max path .* to u_part_3/rst_n' $(TOP_EXCEPTIONS_BAD)/func_SS.log
	grep -q 'FAIL extra.sdc:2 covers no endpoint' $(TOP_EXCEPTIONS_BAD)/func_SS.log
	grep -q 'FAIL extra.sdc:1 excepts [0-9]* ends inside one clock (clk to clk)' $(TOP_EXCEPTIONS_BAD)/func_SS.log
	@echo "top-exceptions-bad: the session failed on both added exceptions"
