# CI checks of the placed partition that run in the stock flow's environment

CI_CHECK_FLOW = $(PART_FLOW) run RUN_SCRIPT=$(PART_ROOT)/scripts/check_flow.tcl RUN_LOG_NAME_STEM=check_flow

.PHONY: part-check-flow part-check-flow-bad
part-check-flow:
	CHECK_DB=$(PART_PLACED) CHECK_SDC=$(PART_SDC) $(CI_CHECK_FLOW) > $(PART_BUILD)/check_flow.log 2>&1; \
	status=$$?; grep -e '^FAIL' -e '^check_flow' $(PART_BUILD)/check_flow.log; exit $$status

# The bad case adds a constraint on a port that does not exist, and must fail.
part-check-flow-bad:
	! CHECK_DB=$(PART_PLACED) CHECK_SDC=$(PART_SDC) CHECK_EXTRA_SDC=$(PART_ROOT)/tests/cases/flow/unmatched.sdc \
		$(CI_CHECK_FLOW) > $(PART_BUILD)/check_flow_bad.log 2>&1
	grep -q '^FAIL sdc' $(PART_BUILD)/check_flow_bad.log

# The equivalence check under a name of the step
.PHONY: part-equivalence
part-equivalence: part-eqcheck
