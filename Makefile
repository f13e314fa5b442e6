# Cerussite-RAST
# The tool-specific rules live in tools/*.mk; this file strings the stages together.

.DEFAULT_GOAL := all
SHELL := /bin/bash
PYTHON ?= python3

include tools/sim.mk
include tools/part.mk
include tools/top.mk
include tools/ci.mk
include tools/scan.mk

.PHONY: all cases test-model bench-all ci ci-model ci-function ci-part ci-early ci-top signoff handoff

all: part-place top-place

# reference model and generated cases
cases:
	$(PYTHON) model/gen_cases.py

test-model:
	$(PYTHON) -m pytest -q tests

bench-all: bench bench4

# continuous integration
ci: ci-model ci-function ci-part ci-early
	@echo "ci: every step passed"

ci-model: test-model

ci-function:
	signoff run signoff/rast_part.toml --only lock,design,bench,mutants --out build/signoff/ci_part_function
	signoff run signoff/rast_top.toml --only lock,design,bench --out build/signoff/ci_top_function

ci-part: part-place part-check-flow part-check-flow-bad part-check-floorplan part-check-floorplan-bad part-eqcheck

ci-early: part-place top-synth
	signoff run signoff/rast_part.toml --early $(PART_PLACED) --out build/signoff/ci_part_early
	signoff run signoff/rast_top.toml --early $(TOP_NETLIST) --out build/signoff/ci_top_early
